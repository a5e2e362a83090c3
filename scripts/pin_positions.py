#!/usr/bin/env python3
# Pin positions of an abstract
"""Writes the pin shapes of a LEF abstract as a table, or checks an abstract against one.

Usage:
  pin_positions.py write LEF TABLE     write every pin's shapes (name, layer, rectangle in um)
  pin_positions.py check LEF TABLE     fail unless the LEF has exactly the table's pins and shapes

A pin without a shape, a shape outside a PORT, or a table line that does not parse stops the script.
"""

import re
import sys

HEADER = "pin,layer,x_min,y_min,x_max,y_max"


# Read the pins' shapes from an abstract
def read_lef(path):
    pins = {}
    name = None
    layer = None
    in_port = False
    with open(path) as lef:
        for number, line in enumerate(lef, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) == 2:
                name = words[1]
                pins[name] = []
                layer = None
            elif name is not None and words[0] == "PORT":
                in_port = True
            elif name is not None and in_port and words[0] == "LAYER":
                layer = words[1]
            elif name is not None and in_port and words[0] == "RECT":
                if layer is None:
                    sys.exit(f"pin-positions: {path}:{number}: RECT before LAYER in pin {name}")
                corners = [f"{float(value):.3f}" for value in words[1:5]]
                pins[name].append((layer, *corners))
            elif name is not None and words[0] == "END" and len(words) == 1 and in_port:
                in_port = False
            elif name is not None and words[0] == "END" and len(words) == 2 and words[1] == name:
                if not pins[name]:
                    sys.exit(f"pin-positions: {path}:{number}: pin {name} has no shape")
                name = None
    if not pins:
        sys.exit(f"pin-positions: {path}: no pin found")
    return pins


# Read a table written by this script
def read_table(path):
    pins = {}
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table if not line.startswith("#")]
    if not lines or lines[0] != HEADER:
        sys.exit(f"pin-positions: {path}: the header is not '{HEADER}'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != 6 or not all(re.fullmatch(r"-?\d+\.\d{3}", value) for value in fields[2:]):
            sys.exit(f"pin-positions: {path}: line '{line}' does not parse")
        pins.setdefault(fields[0], []).append(tuple(fields[1:]))
    return pins


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("write", "check"):
        sys.exit(__doc__)
    action, lef_path, table_path = sys.argv[1:]
    pins = read_lef(lef_path)

    # Write the table
    if action == "write":
        with open(table_path, "w") as table:
            table.write(f"# Pin shapes of {lef_path}, written by scripts/pin_positions.py\n")
            table.write(HEADER + "\n")
            for name in sorted(pins):
                for shape in sorted(pins[name]):
                    table.write(",".join((name, *shape)) + "\n")
        print(f"pin-positions: {len(pins)} pins written to {table_path}")
        return

    # Compare the abstract with the table
    expected = read_table(table_path)
    findings = []
    for name in sorted(set(expected) | set(pins)):
        if name not in pins:
            findings.append(f"{name} is missing from the abstract")
        elif name not in expected:
            findings.append(f"{name} is not in the table")
        elif sorted(pins[name]) != sorted(expected[name]):
            findings.append(f"{name} is {sorted(pins[name])}, the table has {sorted(expected[name])}")
    for finding in findings[:20]:
        print(f"pin-positions: {finding}")
    if findings:
        print(f"pin-positions: FAIL, {len(findings)} of {len(expected)} pins differ from {table_path}")
        sys.exit(1)
    print(f"pin-positions: ok, {len(pins)} of {len(expected)} pins equal {table_path}")


if __name__ == "__main__":
    main()
