#!/usr/bin/env python3
# Change spare swapped
# deliberate test bug: the change table names another spare of the same kind and cluster for the
# gate that drives transport_cfg_err's D, as a hand edit of the table would, while the layout
# keeps the spare that the change connected.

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

    # Swap the spare for a free one of the same kind and cluster
    for number, line in enumerate(lines[1:], 1):
        fields = line.split("\t")
        match = re.match(r"^(\w+_[0-9]+_[a-z0-9]+_)([0-9]+)$", fields[spare])
        if not match or fields[function] != "transport_cfg_err_d":
            continue
        for other in range(4):
            name = match.group(1) + str(other)
            if name not in taken:
                print(f"change_spare_swapped: {fields[spare]} named {name} in {path}")
                fields[spare] = name
                lines[number] = "\t".join(fields)
                with open(path + ".fault", "w") as handle:
                    handle.write("\n".join(lines) + "\n")
                os.replace(path + ".fault", path)
                return 0
    sys.exit(f"change_spare_swapped: no transport_cfg_err_d spare with a free neighbour in {path}")


if __name__ == "__main__":
    sys.exit(main())
