#!/usr/bin/env python3
# Deliberate test bug: invert s_axis_tready in the gate-level netlist

import re
import sys

path = sys.argv[1]
text = open(path).read()

# Find the buffer or inverter that drives the port
pattern = re.compile(r'^ (BUF|INV)(x\w+?)_(ASAP7_75t_\w+) (\S+) \(\.A\(([^)]*)\),\s*\.Y\(s_axis_tready\)\);', re.M)
match = pattern.search(text)
if not match:
    sys.exit("invert_tready: no buffer or inverter drives s_axis_tready in " + path)

# Swap a buffer for an inverter and an inverter for a buffer, of the same flavor
kind = "INVx2" if match.group(1) == "BUF" else "BUFx2"
cell = f" {kind}_{match.group(3)} {match.group(4)} (.A({match.group(5)}),\n    .Y(s_axis_tready));"
text = text[:match.start()] + cell + text[match.end():]
open(path, "w").write(text)
print(f"invert_tready: {match.group(4)} ({match.group(1)}) is now a {kind} in {path}")
