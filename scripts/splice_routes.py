#!/usr/bin/env python3
"""Splice routes of changed nets into a DEF."""

import argparse
import sys


def net_entries(lines):
    """Yield (name, first, last) line spans of the entries in the NETS section."""
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            return
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- ") and start is None:
            start = index
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            yield name, start, index
            start = None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", help="DEF with the changed connections")
    parser.add_argument("routed", help="DEF in which the changed nets are routed")
    parser.add_argument("nets", help="file with the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    with open(args.routed) as handle:
        routed_lines = handle.readlines()
    with open(args.target) as handle:
        target_lines = handle.readlines()

    print(f"splice_routes: {len(changed)} changed nets, reading {args.routed}")
    routes = {}
    for name, first, last in net_entries(routed_lines):
        if name in changed:
            routes[name] = routed_lines[first:last + 1]
    unrouted = sorted(name for name in changed if not any("+ ROUTED" in line for line in routes.get(name, [])))
    if unrouted:
        print(f"SPLICE FAIL: {len(unrouted)} changed nets have no route, first {unrouted[:5]}")
        return 1

    output = []
    replaced = set()
    position = 0
    for name, first, last in net_entries(target_lines):
        if name not in changed:
            continue
        output.extend(target_lines[position:first])
        output.extend(routes[name])
        replaced.add(name)
        position = last + 1
    output.extend(target_lines[position:])
    missing = sorted(changed - replaced)
    if missing:
        print(f"SPLICE FAIL: {len(missing)} changed nets are not in {args.target}, first {missing[:5]}")
        return 1

    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"splice_routes: wrote {args.out} with {len(replaced)} nets routed again")
    return 0


if __name__ == "__main__":
    sys.exit(main())
