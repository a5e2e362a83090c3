#!/usr/bin/env python3
# Deliberate test bug: cut one scan link in a DEF

import re
import sys

path = sys.argv[1]
text = open(path).read()

# Take the scan input of the thousandth flop off its net
start = text.index("\nNETS ")
links = list(re.finditer(r" \( (\S+) SI \)", text[start:]))
if len(links) < 1000:
    sys.exit(f"cut_scan_link: only {len(links)} scan links in {path}")
link = links[999]
text = text[:start + link.start()] + text[start + link.end():]
open(path, "w").write(text)
print(f"cut_scan_link: {link.group(1)} SI is now unconnected in {path}")
