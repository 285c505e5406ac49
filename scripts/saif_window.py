#!/usr/bin/env python3
# Activity of a time window from two SAIF dumps

import argparse
import re
import sys
from pathlib import Path

NET = re.compile(r"^(\s*\()(\S+)((?:\s+\((?:T0|T1|TZ|TX|TB|TC|IG)\s+\d+\))+)\)\s*$")
FIELD = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG)\s+(\d+)\)")
DURATION = re.compile(r"^\(DURATION\s+(\d+)\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)$")
INSTANCE = re.compile(r"^\(INSTANCE\s+(\S+)$")
SCALE_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


class WindowError(Exception):
    pass


def subtract(early, late, number):
    """A net's counts and durations, late minus early."""
    if late.group(2) != early.group(2):
        raise WindowError(f"line {number} names {early.group(2)} in one dump and "
                          f"{late.group(2)} in the other")
    early_fields = dict(FIELD.findall(early.group(3)))
    parts = []
    for key, value in FIELD.findall(late.group(3)):
        if key not in early_fields:
            raise WindowError(f"line {number}: {key} of {late.group(2)} is missing from the "
                              "early dump")
        difference = int(value) - int(early_fields[key])
        if difference < 0:
            raise WindowError(f"line {number}: {key} of {late.group(2)} falls from "
                              f"{early_fields[key]} to {value}")
        parts.append(f"({key} {difference})")
    return f"{late.group(1)}{late.group(2)} {' '.join(parts)})\n"


def window(early_path, late_path, out_path, scope):
    """Write the window's SAIF with the scope's subtree alone; return its nets and length."""
    nets = 0
    length = None
    timescale_ps = None
    path = []
    blocks = []
    with open(early_path) as early_file, open(late_path) as late_file, \
            open(out_path, "w") as out:
        number = 0
        for early_line, late_line in zip(early_file, late_file):
            number += 1
            text = late_line.strip()

            # Header, up to the first instance
            if not path and not blocks:
                late_duration = DURATION.match(text)
                if late_duration:
                    early_duration = DURATION.match(early_line.strip())
                    if not early_duration:
                        raise WindowError(f"line {number}: no DURATION in {early_path}")
                    length = int(late_duration.group(1)) - int(early_duration.group(1))
                    if length <= 0:
                        raise WindowError(f"the late dump is not longer than the early one "
                                          f"({late_duration.group(1)} against "
                                          f"{early_duration.group(1)})")
                    out.write(f"(DURATION {length})\n")
                    continue
                timescale = TIMESCALE.match(text)
                if timescale:
                    timescale_ps = int(timescale.group(1)) * SCALE_PS[timescale.group(2)]
                if text.startswith("//"):
                    out.write(f"// Window of {late_path.name} less {early_path.name}, "
                              "written by scripts/saif_window.py\n")
                    continue

            late_net = NET.match(late_line)
            early_net = NET.match(early_line)
            if late_net and early_net:
                if blocks and blocks[-1][0] == "NET" and blocks[-1][1]:
                    out.write(subtract(early_net, late_net, number))
                    nets += 1
                elif late_net.group(2) != early_net.group(2):
                    raise WindowError(f"line {number} names {early_net.group(2)} in one dump "
                                      f"and {late_net.group(2)} in the other")
                continue
            if text != early_line.strip():
                raise WindowError(f"line {number} differs in structure: "
                                  f"{early_line.strip()[:80]} against {text[:80]}")

            # Keep the scope, its subtree and the instances above it, without their nets
            instance = INSTANCE.match(text)
            if instance:
                path.append(instance.group(1))
                depth = min(len(path), len(scope))
                keep = path[:depth] == scope[:depth]
                blocks.append(("INSTANCE", keep))
            elif text == "(NET":
                blocks.append(("NET", len(path) >= len(scope) and path[:len(scope)] == scope))
                keep = blocks[-1][1]
            elif text == ")" and blocks:
                kind, keep = blocks.pop()
                if kind == "INSTANCE":
                    path.pop()
            else:
                keep = not blocks
            if keep:
                out.write(late_line)
        if early_file.readline() or late_file.readline():
            raise WindowError(f"one dump ends at line {number}, the other goes on")
    if length is None or timescale_ps is None:
        raise WindowError("no DURATION or TIMESCALE in the dumps")
    if blocks:
        raise WindowError("the dumps end inside an open block")
    return nets, length * timescale_ps


def main():
    parser = argparse.ArgumentParser(description="Write the SAIF of the window between two "
                                     "dumps of one run that stop at its start and its end.")
    parser.add_argument("early", type=Path, help="dump that stops at the window's start")
    parser.add_argument("late", type=Path, help="dump that stops at the window's end")
    parser.add_argument("--scope", required=True,
                        help="instance path of the design in the dumps, such as bench/dut")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    print(f"saif_window: {args.late} less {args.early}, scope {args.scope}", flush=True)
    try:
        nets, length_ps = window(args.early, args.late, args.out, args.scope.split("/"))
        if nets == 0:
            raise WindowError(f"no nets under {args.scope}")
    except (WindowError, OSError) as error:
        print(f"saif_window: {error}")
        print("SAIF WINDOW FAIL")
        args.out.unlink(missing_ok=True)
        sys.exit(1)
    print(f"saif_window: {nets} nets under {args.scope}, window of {length_ps / 1000:.3f} ns, "
          f"wrote {args.out}")
    print("SAIF WINDOW PASS")


if __name__ == "__main__":
    main()
