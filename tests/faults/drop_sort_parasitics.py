#!/usr/bin/env python3
# Deliberate test bug: drop the sort network's nets from a SPEF

import re
import sys

path = sys.argv[1]
text = open(path).read()

# Map the SPEF's name indexes to net names
names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.index("*D_NET")], re.M))

# Remove each net of u_sort with its parasitics
kept = []
dropped = 0
for section in re.split(r"(?=^\*D_NET )", text, flags=re.M):
    match = re.match(r"\*D_NET (\S+)", section)
    if match and names.get(match.group(1), match.group(1)).startswith("u_sort\\."):
        dropped += 1
        continue
    kept.append(section)
if dropped == 0:
    sys.exit(f"drop_sort_parasitics: no u_sort net in {path}")
open(path, "w").write("".join(kept))
print(f"drop_sort_parasitics: {dropped} nets of u_sort dropped from {path}")
