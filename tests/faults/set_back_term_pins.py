#!/usr/bin/env python3
# Set the term pins of an abstract back from the notch's edges
"""Cuts 0.1 um off the notch end of every term pin, in place, as release 1.0's abstract had them.

The notch is the outline that flow/floorplan.tcl fixes. A term_den pin ends on the notch's west edge and loses 0.1 um
in x; every other term pin ends on its south edge and loses 0.1 um in y.

Usage: set_back_term_pins.py LEF
"""

import re
import sys

if len(sys.argv) != 2:
    sys.exit(__doc__)
path = sys.argv[1]
match = re.search(r"^set fixed \{([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)\}$", open("flow/floorplan.tcl").read(), re.M)
if not match:
    sys.exit("set-back: flow/floorplan.tcl fixes no outline")
notch_x, notch_y = float(match.group(3)), float(match.group(4))
lines = open(path).read().split("\n")
pin = None
moved = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"] and len(words) == 2:
        pin = words[1]
    elif pin and pin.startswith("term_") and words[:1] == ["RECT"]:
        x_min, y_min, x_max, y_max = (float(value) for value in words[1:5])
        if abs(x_max - notch_x) < 0.0005:
            x_max -= 0.1
        elif abs(y_max - notch_y) < 0.0005:
            y_max -= 0.1
        else:
            sys.exit(f"set-back: {pin} does not end on a notch edge in {path}")
        lines[index] = line.split("RECT")[0] + f"RECT  {x_min:.3f} {y_min:.3f} {x_max:.3f} {y_max:.3f} ;"
        moved += 1
if moved == 0:
    sys.exit(f"set-back: no term pin in {path}")
open(path, "w").write("\n".join(lines))
print(f"set-back: {moved} term pin shapes set 0.1 um back from the notch's edges in {path}")
