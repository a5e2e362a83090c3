#!/usr/bin/env python3
# Power by unit
"""Sums sign-off's per-instance power table by unit and by cell class.

Usage: power_units.py INSTANCES_TSV [INSTANCES_TSV ...]

Each table is read in full; a line that does not parse stops the script. With two
tables, the second column is the change from the first.
"""

import collections
import sys

CLASSES = ("registers", "logic", "clock gates", "clock tree", "macros")


# Name the class of one cell
def cell_class(instance, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith(("clkbuf", "clkload", "clknet")):
        return "clock tree"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "registers"
    return "logic"


# Name the unit of one cell
def cell_unit(instance):
    if "." in instance and instance.startswith("u_"):
        return instance.split(".", 1)[0]
    return "top level"


# Name the threshold class of one cell
def cell_flavor(cell):
    if cell.startswith("fakeram"):
        return "macros"
    for suffix, flavor in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return flavor
    return "other"


FLAVORS = ("LVT", "RVT", "SLVT", "other")

# Power and leakage of each threshold class, in mW, and its cells, from the last table read
flavor_power = collections.defaultdict(float)
flavor_leakage = collections.defaultdict(float)
flavor_cells = collections.Counter()


# Read one table
def read_table(path):
    totals = collections.defaultdict(float)
    counts = collections.Counter()
    flavor_power.clear()
    flavor_leakage.clear()
    flavor_cells.clear()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w" or "leakage_w" not in header:
            sys.exit(f"power-units: {path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power-units: {path}:{number}: {len(fields)} fields, expected {len(header)}")
            instance, cell = fields[0], fields[1]
            try:
                total = float(fields[-1])
            except ValueError:
                sys.exit(f"power-units: {path}:{number}: power '{fields[-1]}' is not a number")
            kind = cell_class(instance, cell)
            flavor = cell_flavor(cell)
            if flavor != "macros" and not cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                try:
                    leakage = float(fields[header.index("leakage_w")])
                except ValueError:
                    sys.exit(f"power-units: {path}:{number}: leakage is not a number")
                flavor_power[flavor] += total * 1e3
                flavor_leakage[flavor] += leakage * 1e3
                flavor_cells[flavor] += 1
            unit = "macros" if kind == "macros" else cell_unit(instance)
            totals[(unit, kind)] += total * 1e3
            if total > 0.0 or kind == "registers":
                counts[(unit, kind)] += 1
    return totals, counts


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    tables = [read_table(path) for path in sys.argv[1:]]
    last, counts = tables[-1]
    first = tables[0][0]
    units = sorted({unit for unit, _ in last} | {unit for unit, _ in first},
                   key=lambda unit: -sum(last.get((unit, kind), 0.0) for kind in CLASSES))

    # Print the table by unit
    print(f"{'unit':16s}" + "".join(f"{kind:>13s}" for kind in CLASSES) + f"{'total mW':>11s}"
          + (f"{'change':>9s}" if len(tables) == 2 else ""))
    for unit in units:
        row = [last.get((unit, kind), 0.0) for kind in CLASSES]
        line = f"{unit:16s}" + "".join(f"{value:13.3f}" for value in row) + f"{sum(row):11.3f}"
        if len(tables) == 2:
            line += f"{sum(row) - sum(first.get((unit, kind), 0.0) for kind in CLASSES):+9.3f}"
        print(line)

    # Print the sums by class
    sums = [sum(value for (unit, kind), value in last.items() if kind == name) for name in CLASSES]
    print(f"{'all':16s}" + "".join(f"{value:13.3f}" for value in sums) + f"{sum(sums):11.3f}")
    cells = sum(value for (unit, kind), value in last.items() if kind != "macros")
    print(f"power-units: standard cells {cells:.3f} mW, macros {sums[-1]:.3f} mW, "
          f"{sum(count for (unit, kind), count in counts.items() if kind == 'registers')} registers, "
          f"{sum(count for (unit, kind), count in counts.items() if kind == 'clock gates')} clock gates")
    # Print the standard cells by threshold class
    for flavor in FLAVORS:
        if flavor_cells[flavor] or flavor != "other":
            print(f"power-units: {flavor:5s} {flavor_cells[flavor]:6d} cells, {flavor_power[flavor]:7.3f} mW, "
                  f"leakage {flavor_leakage[flavor]:6.3f} mW")
    if len(tables) == 2:
        before = sum(value for (unit, kind), value in first.items() if kind != "macros")
        print(f"power-units: standard cells {before:.3f} -> {cells:.3f} mW ({100.0 * (cells - before) / before:+.1f}%)")


if __name__ == "__main__":
    main()
