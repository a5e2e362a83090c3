#!/usr/bin/env python3
# Deliberate test bug: take one region's spare cells out of a DEF

import re
import sys

path, region = sys.argv[1], sys.argv[2]
text = open(path).read()

# Drop the region's components, which the reach check then misses
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
section = text[start:end]
pattern = re.compile(r"\n *- spare_%s_\S+ [^;]*;" % re.escape(region))
dropped = len(pattern.findall(section))
if dropped == 0:
    sys.exit(f"drop_spares: no spare cells of region {region} in {path}")
section = pattern.sub("", section)
count = re.match(r"\nCOMPONENTS (\d+) ;", section)
section = section.replace(count.group(0), f"\nCOMPONENTS {int(count.group(1)) - dropped} ;", 1)
text = text[:start] + section + text[end:]
open(path, "w").write(text)
print(f"drop_spares: {dropped} spare cells of region {region} taken out of {path}")
