#!/usr/bin/env python3
"""Splice routes of changed nets into a DEF."""

import argparse
import re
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


def wire_shape(line):
    """The shape that a routing line of a net describes, or None."""
    words = line.replace(";", "").split()
    if words[:2] == ["+", "ROUTED"]:
        words = words[2:]
    elif words[:1] == ["NEW"]:
        words = words[1:]
    else:
        return None
    return " ".join(words) if words and re.match(r"M[0-9]$", words[0]) else None


def held(shape, top):
    """Whether a shape lies on a metal or via above the top level."""
    levels = [int(level) for level in re.findall(r"\bM([0-9])\b", shape)]
    levels += [max(int(a), int(b)) for a, b in re.findall(r"\bVIA([0-9])([0-9])\b", shape)]
    return any(level > top for level in levels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", help="DEF with the changed connections")
    parser.add_argument("routed", help="DEF in which the changed nets are routed")
    parser.add_argument("nets", help="file with the changed nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-layer", type=int, required=True, help="highest metal level that the change may alter")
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

    # A net that kept its wires must keep every shape above the change's layers
    moved = []
    for name, first, last in net_entries(target_lines):
        if name in changed:
            before = {wire_shape(line) for line in target_lines[first:last + 1]} - {None}
            after = {wire_shape(line) for line in routes[name]} - {None}
            lost = [shape for shape in before - after if held(shape, args.top_layer)]
            if lost:
                moved.append(f"{name} ({lost[0]})")
    if moved:
        print(f"SPLICE FAIL: the router moved wires above M{args.top_layer} on {len(moved)} nets, first {moved[:3]}")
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
