#!/usr/bin/env python3
# Deliberate test bug: rotate the first bank SRAM in a DEF

import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")

# Turn the first fakeram_256x64 to the west
for index, line in enumerate(lines):
    if " fakeram_256x64 " in line and re.search(r"\+ (FIXED|PLACED|FIRM)", line):
        rotated = re.sub(r"\) F?N ;", ") W ;", line)
        if rotated == line:
            rotated = re.sub(r"\) (MY|FN|N|S|FS|MX|R0) ;", ") W ;", line)
        if rotated == line:
            sys.exit("rotate_macro: cannot read the orientation in: " + line)
        lines[index] = rotated
        print("rotate_macro: " + rotated.strip())
        break
else:
    sys.exit("rotate_macro: no placed fakeram_256x64 in " + path)

open(path, "w").write("\n".join(lines))
