#!/usr/bin/env python3
# Deliberate test bug: invert s_axis_tready in the gate-level netlist

import re
import sys

path = sys.argv[1]
text = open(path).read()

# Find the buffer that drives the port
pattern = re.compile(r'^ (BUFx\w+?)_(ASAP7_75t_\w+) (\S+) \(\.A\(([^)]*)\),\s*\.Y\(s_axis_tready\)\);', re.M)
match = pattern.search(text)
if not match:
    sys.exit("invert_tready: no buffer drives s_axis_tready in " + path)

# Swap it for an inverter of the same flavor
cell = f" INVx2_{match.group(2)} {match.group(3)} (.A({match.group(4)}),\n    .Y(s_axis_tready));"
text = text[:match.start()] + cell + text[match.end():]
open(path, "w").write(text)
print(f"invert_tready: {match.group(3)} is now an inverter in {path}")
