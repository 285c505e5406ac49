#!/usr/bin/env python3
# SLVT swap

import math
import os
import re
import sys

SHARE = 0.30
INSTANCE = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(L|SL|R)(\s+\S+\s*\()")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLOPS = ("SDF", "DFF")

path = sys.argv[1]
print(f"slvt_swap: reading {path}", flush=True)
with open(path) as handle:
    lines = handle.readlines()

# Count the logic cells by flavour
counts = {"L": 0, "SL": 0, "R": 0}
for line in lines:
    match = INSTANCE.match(line)
    if match and not match.group(2).startswith(PHYSICAL):
        counts[match.group(3)] += 1
total = sum(counts.values())
needed = math.ceil(SHARE * total) - counts["SL"]
if total == 0 or needed <= 0:
    sys.exit(f"slvt_swap: {counts['SL']} of {total} cells are SLVT already")

# Swap LVT logic to SLVT in netlist order, flops kept
# The flavours are then those of a repair run with the SLVT limit left out.
swapped = 0
for index, line in enumerate(lines):
    if swapped == needed:
        break
    match = INSTANCE.match(line)
    if match and match.group(3) == "L" and not match.group(2).startswith(PHYSICAL + FLOPS):
        lines[index] = INSTANCE.sub(r"\1\2_ASAP7_75t_SL\4", line, count=1)
        swapped += 1
print(f"slvt_swap: {swapped} of {total} cells swapped from LVT to SLVT, "
      f"{100.0 * (counts['SL'] + swapped) / total:.1f}% SLVT now", flush=True)

# Write beside the netlist, then replace it
# A rename leaves the file that a linked copy shares untouched.
with open(path + ".fault", "w") as handle:
    handle.writelines(lines)
os.replace(path + ".fault", path)
print(f"slvt_swap: wrote {path}")
