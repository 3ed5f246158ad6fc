#!/usr/bin/env python3
"""Floorplan with known faults, for the floorplan check to reject."""

import re
import sys

PIN = "res_valid"
MACRO_MASTER = "fakeregfile_128x64"

if len(sys.argv) != 3:
    sys.exit("usage: make_bad.py PLACED.def BAD.def")
source, target = sys.argv[1], sys.argv[2]

with open(source) as handle:
    lines = handle.readlines()

die = None
pin_moved = False
macro_moved = None
in_pin = False
for number, line in enumerate(lines):
    if die is None and line.startswith("DIEAREA"):
        values = [int(value) for value in re.findall(r"-?\d+", line)]
        die = values[:4]
        width, height = die[2] - die[0], die[3] - die[1]

    # move one result pin onto the notch's top edge
    if line.startswith(f"    - {PIN} "):
        in_pin = True
    if in_pin and ("+ PLACED" in line or "+ FIXED" in line):
        x = die[0] + int(0.8 * width)
        lines[number] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {die[3] - 42} )", line)
        in_pin = False
        pin_moved = True

    # move the last accumulator into the notch
    if f" {MACRO_MASTER} " in line and ("FIXED" in line or "PLACED" in line):
        macro_moved = number

if die is None or not pin_moved or macro_moved is None:
    sys.exit(f"make_bad.py: {source} lacks the die area, pin {PIN} or a {MACRO_MASTER}")
x, y = die[0] + int(0.7 * width), die[1] + int(0.6 * height)
lines[macro_moved] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", lines[macro_moved])

with open(target, "w") as handle:
    handle.writelines(lines)
print(f"make_bad.py: wrote {target} with {PIN} on the notch's top edge and "
      f"{lines[macro_moved].split()[1]} inside the notch")
