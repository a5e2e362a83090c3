#!/usr/bin/env python3
# Move one pin of an abstract
"""Shifts the first rectangle of pin apb_pready by one M5 track (0.048 um) east, in place.

Usage: move_pin.py LEF
"""

import sys

if len(sys.argv) != 2:
    sys.exit(__doc__)
path = sys.argv[1]
lines = open(path).read().split("\n")
inside = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", "apb_pready"]:
        inside = True
    elif inside and words[:1] == ["RECT"]:
        x_min, y_min, x_max, y_max = (float(value) for value in words[1:5])
        lines[index] = line.split("RECT")[0] + f"RECT  {x_min + 0.048:.3f} {y_min:g} {x_max + 0.048:.3f} {y_max:g} ;"
        break
else:
    sys.exit(f"move-pin: no shape of apb_pready in {path}")
open(path, "w").write("\n".join(lines))
print(f"move-pin: apb_pready moved 0.048 um east in {path}")
