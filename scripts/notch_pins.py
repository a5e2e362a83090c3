#!/usr/bin/env python3
# Check the pins on the notch's edges in an abstract
#
# The block abuts the batch-inversion block in its notch, and the term port crosses that abutment. Each signal pin on
# the notch's two inner edges must therefore reach its edge, and a router that reads only the abstract must find the
# pin's end at the edge free: no obstruction on the pin's layer may lie between the pin and its edge, or cover the
# last routing pitch of the pin at the edge. Nothing of the block may enter the notch.

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_table import read_lef  # noqa: E402

# A pin belongs to a notch edge when its shape ends this close to it, inside the L
NEAR = 1.0
# Coordinates in the abstract are in nm, so anything under half a nm is equal
EPSILON = 0.0005
# Routing pitch of the pin layers, the room a wire end of the neighbour needs on the pin
PITCH = {"M4": 0.048, "M5": 0.048}


def floorplan_notch(path):
    """Read the notch's corner from the outline that the floorplan fixes."""
    text = Path(path).read_text()
    match = re.search(r"^set fixed \{([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)\}$", text, re.M)
    if not match:
        raise SystemExit(f"notch-pins: FAIL {path} fixes no outline (set fixed {{W H NX NY}})")
    return float(match.group(3)), float(match.group(4))


def overlaps(a, b):
    """Two boxes share an area."""
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def check(macro, notch_x, notch_y):
    width = macro["width"]
    height = macro["height"]
    notch = (notch_x, notch_y, width, height)
    failures = []
    counts = {"west": 0, "south": 0}

    # Pins by edge
    for pin in macro["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        edges = set()
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if overlaps((x0, y0, x1, y1), notch):
                failures.append(f"{name} enters the notch on {layer}")
                continue
            if notch_x - NEAR <= x1 <= notch_x + EPSILON and y0 >= notch_y - EPSILON and y1 <= height + EPSILON:
                edge = "west"
                gap = notch_x - x1
                between = (x1, y0, notch_x, y1)
                access = (notch_x - PITCH.get(layer, 0.048), y0, notch_x, y1)
            elif notch_y - NEAR <= y1 <= notch_y + EPSILON and x0 >= notch_x - EPSILON and x1 <= width + EPSILON:
                edge = "south"
                gap = notch_y - y1
                between = (x0, y1, x1, notch_y)
                access = (x0, notch_y - PITCH.get(layer, 0.048), x1, notch_y)
            else:
                continue
            edges.add(edge)
            if gap > EPSILON:
                failures.append(f"{name} stops {gap:.3f} um short of the notch's {edge} edge")
            for obs in macro["obstructions"]:
                if obs[0] != layer:
                    continue
                box = obs[1:]
                if gap > EPSILON and overlaps(box, between):
                    failures.append(f"{name}: an obstruction on {layer} lies between the pin and its edge, "
                                    f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")
                elif overlaps(box, access):
                    failures.append(f"{name}: an obstruction on {layer} covers the pin's last {PITCH.get(layer, 0.048)} um "
                                    f"at its edge, ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")
        if len(edges) > 1:
            failures.append(f"{name} lies on both notch edges")
        for edge in edges:
            counts[edge] += 1
        if name.startswith("term_") and not edges:
            failures.append(f"{name} lies on neither notch edge")

    # Nothing of the block in the notch
    for obs in macro["obstructions"]:
        if overlaps(obs[1:], notch):
            failures.append(f"an obstruction on {obs[0]} enters the notch, ({obs[1]:.3f}, {obs[2]:.3f}) to "
                            f"({obs[3]:.3f}, {obs[4]:.3f})")

    print(f"notch-pins: notch from x = {notch_x:.3f}, y = {notch_y:.3f} um in a {width:.3f} x {height:.3f} um outline; "
          f"{counts['west']} pins on its west edge, {counts['south']} on its south edge")
    for failure in failures[:40]:
        print(f"notch-pins: FAIL {failure}")
    if len(failures) > 40:
        print(f"notch-pins: FAIL and {len(failures) - 40} more")
    if failures:
        print(f"notch-pins: FAIL {len(failures)} findings")
        return 1
    if counts["west"] + counts["south"] == 0:
        print("notch-pins: FAIL no pin lies on the notch's edges")
        return 1
    print(f"notch-pins: ok, all {counts['west'] + counts['south']} pins reach their notch edge, the last routing pitch "
          f"of each is free of obstructions, and nothing of the block enters the notch")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the pins on the notch's edges in an abstract LEF")
    parser.add_argument("lef")
    parser.add_argument("--floorplan", default="flow/floorplan.tcl", help="script that fixes the notch's corner")
    args = parser.parse_args()
    if not Path(args.lef).is_file():
        print(f"notch-pins: FAIL no abstract at {args.lef}")
        return 1
    macro = read_lef(args.lef)
    notch_x, notch_y = floorplan_notch(args.floorplan)
    return check(macro, notch_x, notch_y)


if __name__ == "__main__":
    sys.exit(main())
