#!/usr/bin/env python3
"""Spare cell table and reach."""

import argparse
import collections
import glob
import os
import re
import sys

SPARE = re.compile(r"^spare_([a-z]+\d?)_x(\d+)_y(\d+)_([a-z0-9]+?)(?:_(\d+))?$")
REGISTER = re.compile(r"^(SDFH|DFFHQN|DFFHQ)")


def read_def(path):
    """Read units, regions and placed components of a DEF."""
    units = 1000
    regions = {}
    components = []
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("REGIONS"):
                section = "regions"
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("END REGIONS") or text.startswith("END COMPONENTS"):
                if section == "components":
                    break
                section = None
            elif section == "regions" and text.startswith("-"):
                fields = re.findall(r"-?\d+", text.split(None, 2)[2])
                regions[text.split()[1]] = [int(value) / units for value in fields[:4]]
            elif section == "components":
                pending += " " + text
                if not text.endswith(";"):
                    continue
                fields = pending.split()
                pending = ""
                if len(fields) < 3 or fields[0] != "-":
                    continue
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(fields))
                if not place:
                    sys.exit(f"spare_table: {fields[1]} is not placed")
                components.append((fields[1], fields[2], int(place.group(1)) / units, int(place.group(2)) / units))
    if not components:
        sys.exit(f"spare_table: no components in {path}")
    return regions, components


def read_spare_nets(path):
    """Return {spare: {pin: net}} from the NETS section of a DEF, for the pins of spare cells."""
    pins = collections.defaultdict(dict)
    section = False
    net = None
    connecting = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                net = text.split()[1]
                connecting = True
                text = text[2 + len(net):]
            if connecting:
                body = text.split("+", 1)[0]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
                    if inst.startswith("spare_"):
                        pins[inst][pin] = net
                if "+" in text or text.endswith(";"):
                    connecting = False
    return pins


def read_sizes(platform):
    """Read cell sizes from the kit's LEFs."""
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")):
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name = fields[1]
                elif fields[:1] == ["SIZE"] and name:
                    sizes[name] = float(fields[1]) * float(fields[3])
    return sizes


def region_of(x, y, regions, macros):
    """Name the floorplan region of a point, as the spare stage does."""
    for name in ("strip", "numerator", "denominator"):
        x0, y0, x1, y1 = regions[name]
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    banks = {}
    for name, box in macros:
        match = re.search(r"(bank\d)", name)
        if match:
            west, east, top = banks.get(match.group(1), (box[0], box[2], box[3]))
            banks[match.group(1)] = (min(west, box[0]), max(east, box[2]), max(top, box[3]))
    west0, east0, top = banks["bank0"]
    west1, east1, _ = banks["bank1"]
    if y > top:
        return "arm"
    if x < west0:
        return "strip"
    if x <= east0:
        return "bank0"
    if x < west1:
        return "network"
    if x <= east1:
        return "bank1"
    return "east"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("table")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--power", help="sign-off's power/instances.tsv, for the spares' leakage")
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--table-only", action="store_true", help="write the table without judging the reach")
    args = parser.parse_args()

    regions, components = read_def(args.def_file)
    for name in ("strip", "numerator", "denominator"):
        if name not in regions:
            sys.exit(f"spare_table: the DEF has no {name} region")
    sizes = read_sizes(args.platform)
    macro_sizes = {"fakeram_256x64": (16.688, 43.992), "fakeram7_64x256": (33.248, 46.8)}

    # Read the macros from their LEFs
    macros = []
    for name, cell, x, y in components:
        if cell.startswith("fakeram"):
            lef = os.path.join(args.platform, "lef", cell + ".lef")
            with open(lef) as handle:
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
            macro_sizes[cell] = (float(size.group(1)), float(size.group(2)))
            width, height = macro_sizes[cell]
            macros.append((name, (x, y, x + width, y + height)))

    # Find the spares that a fix has used
    # A spare is in use once one of its pins is on a net other than its group's tie net. Its output net names it.
    spare_pins = read_spare_nets(args.def_file)
    tie_nets = {}
    for name, pins in spare_pins.items():
        match = SPARE.match(name)
        if match and match.group(4) == "tie":
            tie_nets[name.rsplit("_tie", 1)[0]] = set(pins.values())
    used = {}
    for name, pins in spare_pins.items():
        match = SPARE.match(name)
        if not match or match.group(4) == "tie":
            continue
        group = name[: name.index("_" + match.group(4) + "_")]
        if group not in tie_nets:
            sys.exit(f"spare_table: the group of {name} has no tie cell")
        if set(pins.values()) - tie_nets[group]:
            outputs = [net for pin, net in sorted(pins.items()) if pin in ("Y", "QN", "GCLK")]
            used[name] = outputs[0] if outputs else "?"

    # Sort the spares from the registers
    # A used spare flip-flop is a functional register from then on.
    spares = []
    registers = []
    for name, cell, x, y in components:
        match = SPARE.match(name)
        if name.startswith("spare_"):
            if not match:
                sys.exit(f"spare_table: {name} does not follow the spare naming")
            spares.append((name, cell, match.group(4), match.group(1), x, y))
            if name in used and REGISTER.match(cell):
                registers.append((name, x, y))
        elif REGISTER.match(cell):
            registers.append((name, x, y))
    if not spares:
        sys.exit("spare_table: the layout holds no spare cells")

    # Write the table
    with open(args.table, "w") as out:
        out.write(f"# generated by scripts/spare_table.py from {os.path.basename(args.def_file)}; do not edit\n")
        out.write("name,cell,kind,region,x_um,y_um,used,output_net\n")
        for name, cell, kind, region, x, y in sorted(spares):
            out.write(f"{name},{cell},{kind},{region},{x:.3f},{y:.3f},{'yes' if name in used else 'no'},{used.get(name, '')}\n")
    print(f"spare_table: {len(spares)} spare cells written to {args.table}, {len(used)} of them used")
    for name in sorted(used):
        print(f"spare_table: used {name}, output {used[name]}")

    if args.table_only:
        return 0

    # Sum count, area and leakage
    area = sum(sizes[cell] for _, cell, *_ in spares)
    groups = collections.Counter(region for name, _, kind, region, _, _ in spares if kind == "tie")
    print(f"spare_table: {sum(groups.values())} groups, {len(spares)} cells, {area:.1f} um2")
    if args.power:
        leakage = 0.0
        found = 0
        with open(args.power) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0].startswith("spare_"):
                    leakage += float(fields[4])
                    found += 1
        if found != len(spares):
            sys.exit(f"spare_table: the power table holds {found} of {len(spares)} spare cells")
        print(f"spare_table: leakage {leakage * 1e6:.2f} uW")

    # Measure the reach by region and kind
    # The placement rule counts every spare, since the base layers hold them all. The reach of the spares that a fix
    # has left free is a figure for the next fix, and a kind that a fix used up nearby can lie beyond the reach.
    def reach(counted):
        by_kind = collections.defaultdict(list)
        for name, _, kind, _, x, y in spares:
            if kind != "tie" and counted(name):
                by_kind[kind].append((x, y))
        farthest = collections.defaultdict(dict)
        counts = collections.Counter()
        for name, x, y in registers:
            region = region_of(x, y, regions, macros)
            counts[region] += 1
            for kind, places in by_kind.items():
                distance = min(abs(x - sx) + abs(y - sy) for sx, sy in places)
                if distance > farthest[region].get(kind, (0.0, ""))[0]:
                    farthest[region][kind] = (distance, name)
        return sorted(by_kind), counts, farthest

    def show(title, kinds, counts, farthest):
        print(f"spare_table: farthest functional register from the nearest {title} of each kind (um, Manhattan)")
        print("  region       registers groups  " + " ".join(f"{kind:>6}" for kind in kinds))
        worst = 0.0
        for region in sorted(counts):
            values = [farthest[region][kind][0] for kind in kinds]
            worst = max(worst, max(values))
            print(f"  {region:12} {counts[region]:9d} {groups.get(region, 0):6d}  " + " ".join(f"{value:6.1f}" for value in values))
        return worst

    kinds, counts, farthest = reach(lambda name: True)
    worst = show("spare", kinds, counts, farthest)
    print(f"spare_table: farthest register {worst:.1f} um from a spare kind, reach {args.reach:.0f} um")
    status = 0
    if worst > args.reach:
        print("spare_table: FAIL, registers lie beyond the reach")
        status = 1
    if used:
        kinds, counts, farthest = reach(lambda name: name not in used)
        worst_free = show("free spare", kinds, counts, farthest)
        beyond = [f"{kind} in {region} ({farthest[region][kind][0]:.1f} um, {farthest[region][kind][1]})"
                  for region in sorted(counts) for kind in kinds if farthest[region][kind][0] > args.reach]
        print(f"spare_table: farthest register {worst_free:.1f} um from a free spare kind, after {len(used)} spares used")
        for item in beyond:
            print(f"spare_table: beyond the reach of a free spare: {item}")
    return status


if __name__ == "__main__":
    sys.exit(main())
