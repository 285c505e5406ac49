#!/usr/bin/env python3
# Clone input moved
# deliberate test bug: connects the data input of one register copy to the data net of another
# register, as a hand edit or a faulty clone step would.

import os
import re
import sys


def main():
    path = sys.argv[1]
    text = open(path).read()

    # Give the first copy of a register under the prefix the data net of another register
    # The copies follow the loads of each layout, so the copy is found by its name's prefix.
    engine = sys.argv[2]
    donors = sys.argv[3] if len(sys.argv) > 3 else engine
    pattern = r"^\s*SDFH\w*\s+\\?({})\s*\(([^;]*)\);"
    data = re.compile(r"\.D\(\s*([^\s()]+)\s*\)")
    target = re.search(pattern.format(re.escape(engine) + r"\S*_clone_1"), text, re.M)
    donor = None
    if target:
        source = target.group(1)[:-len("_clone_1")]
        for match in re.finditer(pattern.format(re.escape(donors) + r"\S*\$_DFF_P_"), text, re.M):
            if match.group(1) != source and data.search(match.group(2)) and \
                    data.search(match.group(2)).group(1) != data.search(target.group(2)).group(1):
                donor = match
                break
    if target and donor:
        copy, other = target.group(1), donor.group(1)
        target = re.search(pattern.format(re.escape(copy)), text, re.M)
        donor = re.search(pattern.format(re.escape(other)), text, re.M)
    if target and donor:
        net = data.search(target.group(2))
        wrong = data.search(donor.group(2)).group(1)
        if net and net.group(1) != wrong:
            start = target.start(2) + net.start(1)
            end = target.start(2) + net.end(1)
            print(f"clone_input_moved: {copy} loads {wrong} of {other} in place of {net.group(1)}")
            with open(path + ".new", "w") as handle:
                handle.write(text[:start] + wrong + text[end:])
            os.replace(path + ".new", path)
            return 0
    sys.exit(f"clone_input_moved: no copy of a register of {engine} to move in {path}")


if __name__ == "__main__":
    sys.exit(main())
