#!/usr/bin/env python3
# Change flop swapped
# deliberate test bug: the change table names the other spare flop of the cluster for
# transport_cfg_accept, as a hand edit of the table would, while the layout keeps the flop that
# the change connected.

import os
import re
import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = lines[0].split("\t")
    spare = header.index("spare")
    function = header.index("function")
    taken = {line.split("\t")[spare] for line in lines[1:]}

    # Swap the flop for a free one of the same cluster
    for number, line in enumerate(lines[1:], 1):
        fields = line.split("\t")
        match = re.match(r"^(\w+_[0-9]+_flop_)([0-9]+)$", fields[spare])
        if not match or not fields[function].startswith("transport_cfg_accept"):
            continue
        for other in ("0", "1"):
            name = match.group(1) + other
            if name not in taken:
                print(f"change_flop_swapped: {fields[spare]} named {name} in {path}")
                fields[spare] = name
                lines[number] = "\t".join(fields)
                with open(path + ".fault", "w") as handle:
                    handle.write("\n".join(lines) + "\n")
                os.replace(path + ".fault", path)
                return 0
    sys.exit(f"change_flop_swapped: no transport_cfg_accept flop with a free neighbour in {path}")


if __name__ == "__main__":
    sys.exit(main())
