#!/usr/bin/env python3
"""Bump feed points on the M9 supply straps."""

import argparse
import math
import re
import sys

SEGMENT = re.compile(
    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+"
    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path, layer, nets, macro):
    """Return the die, the layer's strap rectangles of each net and the macro placements."""
    units = 1000
    die = None
    straps = {net: [] for net in nets}
    macros = []
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "specialnets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match and match.group(2) == macro:
                    macros.append((match.group(1), int(match.group(3)) / units, int(match.group(4)) / units))
            elif section == "specialnets":
                start = re.match(r"^\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = SEGMENT.search(line)
                if match and net in straps and match.group(1) == layer:
                    width = int(match.group(2)) / units
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    x0, x1 = sorted((x0 / units, x1 / units))
                    y0, y1 = sorted((y0 / units, y1 / units))
                    if x0 == x1:
                        straps[net].append((x0 - width / 2, y0, x1 + width / 2, y1))
                    else:
                        straps[net].append((x0, y0 - width / 2, x1, y1 + width / 2))
    if die is None:
        sys.exit(f"bump_sources: no DIEAREA in {path}")
    return die, straps, macros


def row_origin(macros, pattern, height, pitch):
    """Put bump rows over the SRAM rows, splitting the mismatch between the two."""
    centres = sorted({round(y + height / 2, 3) for name, x, y in macros if re.search(pattern, name)})
    if not centres:
        sys.exit(f"bump_sources: no macro matches {pattern}")
    low, high = centres[0], centres[-1]
    rows = round((high - low) / pitch)
    return low + ((high - low) - rows * pitch) / 2


def bump_centres(die, x0, y0, pitch, pad):
    """Every bump whose pad reaches the die, for a pattern through (x0, y0)."""
    bumps = []
    first_x = math.floor((die[0] - pad - x0) / pitch)
    first_y = math.floor((die[1] - pad - y0) / pitch)
    for column in range(first_x, first_x + int((die[2] - die[0] + 2 * pad) / pitch) + 2):
        for row in range(first_y, first_y + int((die[3] - die[1] + 2 * pad) / pitch) + 2):
            x = x0 + column * pitch
            y = y0 + row * pitch
            if die[0] - pad / 2 < x < die[2] + pad / 2 and die[1] - pad / 2 < y < die[3] + pad / 2:
                bumps.append((x, y))
    return bumps


def pad_points(bump, pad, straps, step):
    """Points along the net's straps under one pad footprint."""
    left, right = bump[0] - pad / 2, bump[0] + pad / 2
    bottom, top = bump[1] - pad / 2, bump[1] + pad / 2
    points = []
    for x0, y0, x1, y1 in straps:
        low_x, high_x = max(left, x0), min(right, x1)
        low_y, high_y = max(bottom, y0), min(top, y1)
        if low_x > high_x or low_y > high_y:
            continue
        if y1 - y0 >= x1 - x0:
            x = min(max((x0 + x1) / 2, low_x), high_x)
            count = max(1, int((high_y - low_y) / step) + 1)
            points += [(x, low_y + index * (high_y - low_y) / max(1, count - 1)) for index in range(count)]
        else:
            y = min(max((y0 + y1) / 2, low_y), high_y)
            count = max(1, int((high_x - low_x) / step) + 1)
            points += [(low_x + index * (high_x - low_x) / max(1, count - 1), y) for index in range(count)]
    return points


def main():
    parser = argparse.ArgumentParser(description="Print signoff's [power] sources for the DSP's bumps over the block.")
    parser.add_argument("def_file", help="routed DEF with the supply straps")
    parser.add_argument("--dx", type=float, default=0.0, help="shift of the bump pattern in x, um")
    parser.add_argument("--dy", type=float, default=0.0, help="shift of the bump pattern in y, um")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="side of a bump pad's footprint, um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of feed points along a strap, um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--macro-height", type=float, default=33.6)
    parser.add_argument("--rows", default=r"u_alpha_ram_", help="instances whose rows get a bump row")
    parser.add_argument("--vsrc", metavar="NET", help="print the points of NET as a voltage source file instead")
    parser.add_argument("--volts", type=float, default=0.7, help="supply for --vsrc")
    args = parser.parse_args()

    die, straps, macros = read_def(args.def_file, args.layer, (args.power, args.ground), args.macro)
    for net, shapes in straps.items():
        if not shapes:
            sys.exit(f"bump_sources: {net} has no {args.layer} straps in {args.def_file}")
    y0 = row_origin(macros, args.rows, args.macro_height, args.pitch) + args.dy
    x0 = die[0] + args.dx

    # VDD and VSS alternate along each bump row, half a pitch apart
    rails = {args.power: (x0, y0), args.ground: (x0 + args.pitch / 2, y0)}
    if args.vsrc and args.vsrc not in rails:
        sys.exit(f"bump_sources: {args.vsrc} is neither {args.power} nor {args.ground}")
    if not args.vsrc:
        print(f"# bump pads of {args.pad:g} um at a {args.pitch:g} um pitch, shifted by ({args.dx:g}, {args.dy:g}) um")
    for net, origin in rails.items():
        points = []
        bumps = 0
        for bump in bump_centres(die, *origin, args.pitch, args.pad):
            found = pad_points(bump, args.pad, straps[net], args.step)
            bumps += bool(found)
            points += found
        if not points:
            sys.exit(f"bump_sources: no {net} bump lands on a {args.layer} strap")
        if args.vsrc == net:
            volts = args.volts if net == args.power else 0.0
            for x, y in points:
                print(f"{x:.3f}, {y:.3f}, {args.step:g}, {volts:g}")
        elif not args.vsrc:
            print(f"# {net}: {bumps} bumps, {len(points)} points")
            body = ",\n".join(f'  ["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
            print(f"sources.{net} = [\n{body},\n]")


if __name__ == "__main__":
    main()
