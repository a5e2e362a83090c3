#!/usr/bin/env python3
"""Routing demand of the sort and merge network in two global-route maps.

Usage: network_demand.py MAP DEF REF_MAP REF_DEF

Each MAP is the gcell use that scripts/congestion_map.tcl writes (x0, y0, x1, y1 in um and the use in %), and each DEF
the layout it routed. The network is the area between bank 0's east edge and bank 1's west edge, each 2 um halo
left out, up to the banks' top. The script prints, for both layouts, the network's gcells, their mean use, the share
at 90% and at 100% or more, and the highest use, and the same for the die outside the macros and the notch.
"""

import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from congestion_png import macros  # noqa: E402

LEF_DIR = "/opt/orfs/flow/platforms/asap7/lef"
HALO = 2.0


def fail(message):
    sys.exit(f"network-demand: FAIL, {message}")


# Read the banks' boxes from a DEF
def banks(def_path):
    units = 1000
    size = None
    boxes = {"bank0": [], "bank1": []}
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            match = re.match(r"- (\S+) fakeram_256x64 .*\( (-?\d+) (-?\d+) \)", text)
            if match:
                if size is None:
                    lef = open(f"{LEF_DIR}/fakeram_256x64.lef").read()
                    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef)
                    size = (float(found.group(1)), float(found.group(2)))
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                bank = "bank0" if "u_bank0_" in match.group(1) else "bank1" if "u_bank1_" in match.group(1) else None
                if bank is None:
                    fail(f"{match.group(1)} in {def_path} is in neither bank")
                boxes[bank].append((x, y, x + size[0], y + size[1]))
            if text.startswith("END COMPONENTS"):
                break
    if len(boxes["bank0"]) != 4 or len(boxes["bank1"]) != 4:
        fail(f"{def_path} does not hold four macros in each bank")
    west = max(box[2] for box in boxes["bank0"]) + HALO
    east = min(box[0] for box in boxes["bank1"]) - HALO
    bottom = min(box[1] for box in boxes["bank0"] + boxes["bank1"])
    top = max(box[3] for box in boxes["bank0"] + boxes["bank1"])
    return west, bottom, east, top


# Summarize the gcells of a map inside a box, and those outside the macros and the notch
def summary(map_path, box, blocked):
    uses = []
    die = []
    with open(map_path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 5:
            fail(f"{map_path} has no header of five columns")
        for row in rows:
            try:
                x0, y0, x1, y1, use = (float(value) for value in row)
            except ValueError:
                fail(f"{map_path}: line {row} does not parse")
            if not any(x0 < b[2] and b[0] < x1 and y0 < b[3] and b[1] < y1 for b in blocked):
                die.append(use)
            if box is not None and x0 >= box[0] and x1 <= box[2] and y0 >= box[1] and y1 <= box[3]:
                uses.append(use)
    if not die:
        fail(f"{map_path} holds no gcell")
    return uses, die


def describe(uses):
    count = len(uses)
    if count == 0:
        fail("no gcell lies in the network")
    return (f"{count} gcells, mean use {sum(uses) / count:.1f} %, {100.0 * sum(use >= 90 for use in uses) / count:.2f} % "
            f"at 90 % or more, {100.0 * sum(use >= 100 for use in uses) / count:.2f} % at 100 % or more, "
            f"highest {max(uses):.1f} %")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    results = []
    for name, map_path, def_path in (("this layout", sys.argv[1], sys.argv[2]), ("reference", sys.argv[3], sys.argv[4])):
        box = banks(def_path)
        _, macro_boxes, notch = macros(def_path)
        network, die = summary(map_path, box, macro_boxes + [notch])
        print(f"network-demand: {name} ({def_path}): network x = {box[0]:.2f} to {box[2]:.2f} um, "
              f"y = {box[1]:.2f} to {box[3]:.2f} um ({(box[2] - box[0]) * (box[3] - box[1]):.0f} um2)")
        print(f"network-demand: {name}: network {describe(network)}")
        print(f"network-demand: {name}: the die outside the macros and the notch {describe(die)}")
        results.append((network, box))
    mean_new = sum(results[0][0]) / len(results[0][0])
    mean_ref = sum(results[1][0]) / len(results[1][0])
    print(f"network-demand: the network's mean use is {mean_new:.1f} % against {mean_ref:.1f} % in the reference "
          f"({mean_new - mean_ref:+.1f} points)")


if __name__ == "__main__":
    main()
