#!/usr/bin/env python3
# Unknown values of the netlist against the RTL

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ("gate", "macro", "output", "register")
INDEX = re.compile(r"\[\d+\]")
LAST_INDEX = re.compile(r"\[\d+\]$")


class CompareError(Exception):
    pass


def read_points(path):
    points = {group: [] for group in GROUPS}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        group, index, name = line.split(maxsplit=2)
        if group not in points or int(index) != len(points[group]):
            raise CompareError(f"{path}: unexpected line: {line}")
        points[group].append(name)
    return points


def read_dump(path, points):
    edges = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 + len(GROUPS) or words[0] != "edge":
            raise CompareError(f"{path}:{number}: cannot read the line")
        fields = dict(zip(GROUPS, words[2:]))
        for group in GROUPS:
            if len(fields[group]) != len(points[group]):
                raise CompareError(f"{path}:{number}: {len(fields[group])} {group} bits, "
                                   f"expected {len(points[group])}")
        edges[int(words[1])] = fields
    if not edges:
        raise CompareError(f"{path}: no edges")
    return edges


def unknown(value):
    return value not in "01"


def spans(edges):
    """Edge numbers as short runs, such as 2-4, 9."""
    runs = []
    for edge in sorted(edges):
        if runs and edge == runs[-1][1] + 1:
            runs[-1][1] = edge
        else:
            runs.append([edge, edge])
    return ", ".join(f"{start}" if start == end else f"{start}-{end}" for start, end in runs)


def main():
    parser = argparse.ArgumentParser(description="List the watch points and registers that are "
                                     "unknown in the netlist where the RTL has a value.")
    parser.add_argument("points", type=Path)
    parser.add_argument("netlist_dump", type=Path)
    parser.add_argument("rtl_dump", type=Path)
    parser.add_argument("--check-from", type=int, required=True,
                        help="first edge after the internal reset")
    args = parser.parse_args()

    try:
        points = read_points(args.points)
        netlist = read_dump(args.netlist_dump, points)
        rtl = read_dump(args.rtl_dump, points)
    except (CompareError, OSError, ValueError) as error:
        print(f"xprop_compare: {error}")
        print("XPROP COMPARE FAIL")
        sys.exit(1)
    common = sorted(set(netlist) & set(rtl))
    if not common or common[-1] < args.check_from:
        print(f"xprop_compare: the dumps end at edge {common[-1] if common else 'none'}, "
              f"before edge {args.check_from}")
        print("XPROP COMPARE FAIL")
        sys.exit(1)
    print(f"xprop_compare: edges {common[0]} to {common[-1]}, the internal reset ends before "
          f"edge {args.check_from}")

    # Find each bit that the netlist loses and the RTL knows
    lost = {group: defaultdict(list) for group in GROUPS}
    for edge in common:
        for group in GROUPS:
            ours, theirs = netlist[edge][group], rtl[edge][group]
            for index, (value, reference) in enumerate(zip(ours, theirs)):
                if unknown(value) and not unknown(reference):
                    lost[group][index].append(edge)

    # Report the watch points by pin or port
    late = 0
    for group in GROUPS[:-1]:
        pins = defaultdict(lambda: [0, set()])
        for index, edges in lost[group].items():
            pin = LAST_INDEX.sub("", points[group][index])
            pins[pin][0] += 1
            pins[pin][1].update(edges)
            late += any(edge >= args.check_from for edge in edges)
        for pin, (count, edges) in sorted(pins.items()):
            print(f"xprop_compare: {group} {pin}: {count} bits unknown in the netlist only, "
                  f"at edges {spans(edges)}")

    # Report the registers by array, and singly after the reset
    arrays = defaultdict(lambda: [0, set()])
    for index, edges in lost["register"].items():
        array = INDEX.sub("[]", points["register"][index])
        arrays[array][0] += 1
        arrays[array][1].update(edges)
        after = [edge for edge in edges if edge >= args.check_from]
        if after:
            late += 1
            print(f"xprop_compare: register {points['register'][index]}: unknown in the netlist "
                  f"only at edges {spans(edges)}, after the reset")
    for array, (count, edges) in sorted(arrays.items()):
        print(f"xprop_compare: registers {array}: {count} bits unknown in the netlist only, "
              f"at edges {spans(edges)}")
    print(f"xprop_compare: {sum(len(lost[group]) for group in GROUPS[:-1])} watch points and "
          f"{len(lost['register'])} registers unknown in the netlist where the RTL has a value, "
          f"{late} of them after the reset")
    if late:
        print("XPROP COMPARE FAIL")
        sys.exit(1)
    print("XPROP COMPARE PASS")


if __name__ == "__main__":
    main()
