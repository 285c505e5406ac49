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

    # Give the copy the data net of another energy register
    copy, other = sys.argv[2], sys.argv[3]
    pattern = r"^\s*SDFH\w*\s+\\?{}\s*\(([^;]*)\);"
    data = re.compile(r"\.D\(\s*([^\s()]+)\s*\)")
    target = re.search(pattern.format(re.escape(copy)), text, re.M)
    donor = re.search(pattern.format(re.escape(other)), text, re.M)
    if target and donor:
        net = data.search(target.group(1))
        wrong = data.search(donor.group(1)).group(1)
        if net and net.group(1) != wrong:
            start = target.start(1) + net.start(1)
            end = target.start(1) + net.end(1)
            print(f"clone_input_moved: {copy} loads {wrong} of {other} in place of {net.group(1)}")
            with open(path + ".new", "w") as handle:
                handle.write(text[:start] + wrong + text[end:])
            os.replace(path + ".new", path)
            return 0
    sys.exit(f"clone_input_moved: cannot move the input of {copy} in {path}")


if __name__ == "__main__":
    sys.exit(main())
