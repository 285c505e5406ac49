#!/usr/bin/env python3
# Dropped hold arc
# deliberate test bug: removes the hold arc of one input from a timing view, as a writer that
# loses a timing group would.

import os
import sys


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    sys.exit("dropped_hold_arc: unbalanced braces")


def main():
    path, port = sys.argv[1], sys.argv[2]
    text = open(path).read()
    pin = text.find(f'pin("{port}")')
    if pin < 0:
        sys.exit(f"dropped_hold_arc: no pin {port} in {path}")
    pin_end = block_end(text, pin)

    # Find the timing group of the pin that holds the hold check
    search = pin
    while True:
        group = text.find("timing()", search, pin_end)
        if group < 0:
            sys.exit(f"dropped_hold_arc: no hold arc on {port}")
        group_end = block_end(text, group)
        if "hold_rising" in text[group:group_end]:
            break
        search = group_end
    with open(path + ".new", "w") as handle:
        handle.write(text[:group] + text[group_end:])
    os.replace(path + ".new", path)
    print(f"dropped_hold_arc: removed the hold arc of {port} from {path}")


if __name__ == "__main__":
    main()
