#!/usr/bin/env python3
"""Worst static drop of each supply over the bump offsets."""

import argparse
import json
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", help="folder with one sign-off run folder an offset")
    parser.add_argument("--offsets", nargs="+", required=True, help="offset names, such as dx0_dy25")
    args = parser.parse_args()

    failures = []
    rows = []
    for offset in args.offsets:
        report = pathlib.Path(args.runs) / offset / "report.json"
        if not report.is_file():
            failures.append(f"{offset}: no {report}")
            continue
        ir = json.loads(report.read_text())["checks"].get("ir")
        if not ir or ir.get("status") != "pass":
            failures.append(f"{offset}: the IR check did not pass ({ir.get('status') if ir else 'not run'})")
            continue
        drops = {}
        for item in ir["items"]:
            match = re.match(r"drop/(\w+)$", item["name"])
            found = re.match(r"([0-9.]+) % \(at most [0-9.]+\), (.*)$", item["text"])
            if match and found:
                drops[match.group(1)] = (float(found.group(1)), found.group(2))
        if set(drops) != {"VDD", "VSS"}:
            failures.append(f"{offset}: cannot read the drop of both supplies from {report}")
            continue
        rows.append((offset, drops))

    print(f"{'offset':<16} {'VDD %':>7}  {'VSS %':>7}")
    for offset, drops in rows:
        print(f"{offset:<16} {drops['VDD'][0]:7.3f}  {drops['VSS'][0]:7.3f}")
    for supply in ("VDD", "VSS"):
        if rows:
            offset, drops = max(rows, key=lambda row: row[1][supply][0])
            print(f"worst {supply}: {drops[supply][0]:.3f} % at offset {offset}, {drops[supply][1]}")
    for failure in failures:
        print(f"IR_OFFSETS FAIL: {failure}")
    if failures:
        return 1
    print(f"IR_OFFSETS PASS: {len(rows)} offsets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
