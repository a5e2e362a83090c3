#!/usr/bin/env python3
# Count the nets whose routing differs between two DEFs of the same design, term nets and others apart

import re
import sys


def nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    body = text[start:text.index("END NETS", start)]
    found = {}
    for record in body.split(";\n"):
        name = re.search(r"-\s+(\S+)", record)
        if name:
            found[name.group(1)] = record
    return found


before, after = nets(sys.argv[1]), nets(sys.argv[2])
if set(before) != set(after):
    sys.exit("changed-nets: the two layouts have different nets")
changed = sorted(name for name in before if before[name] != after[name])
term = [name for name in changed if name.startswith("term_")]
other = [name for name in changed if not name.startswith("term_")]
print(f"changed-nets: {len(term)} term nets and {len(other)} other nets routed differently"
      + (f" ({', '.join(other[:5])}{' and more' if len(other) > 5 else ''})" if other else ""))
