#!/usr/bin/env python3
"""Netlist copy with renamed instances."""

import argparse
import re
import sys


def verilog_name(name):
    """Return a Verilog identifier, escaped where the name needs it."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("table", help="tab-separated lines: instance, new name; a first line starting with # is skipped")
    parser.add_argument("output")
    args = parser.parse_args()

    # Read the renames
    renames = {}
    with open(args.table) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"rename_cells: FAIL, {args.table} holds a line that can't be read: {line.rstrip()}")
            renames[fields[0]] = fields[1]
    if not renames:
        sys.exit(f"rename_cells: FAIL, {args.table} names no instance")

    # Rename each instance where it is declared
    # An instance line reads CELL NAME (, so a name appears once as a declaration.
    found = {}
    lines = []
    with open(args.netlist) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^(\s*\S+\s+)(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)(\s*\()", line)
            if match:
                name = match.group(2).strip().lstrip("\\")
                if name in renames.values():
                    sys.exit(f"rename_cells: FAIL, {name} is already an instance of {args.netlist}")
                if name in renames:
                    if name in found:
                        sys.exit(f"rename_cells: FAIL, {name} is declared twice")
                    found[name] = number
                    line = match.group(1) + verilog_name(renames[name]) + line[match.end(2):]
            lines.append(line)
    missing = sorted(set(renames) - set(found))
    if missing:
        sys.exit(f"rename_cells: FAIL, {len(missing)} instances are not in {args.netlist}: {missing[:5]}")
    with open(args.output, "w") as out:
        out.writelines(lines)
    for name, new in sorted(renames.items()):
        print(f"rename_cells: {name} -> {new} at line {found[name]}")
    print(f"rename_cells: {len(found)} instances renamed into {args.output}; no other line changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
