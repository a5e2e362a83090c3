#!/usr/bin/env python3
# Show where the routing of each term net meets its pin, from a DEF
#
# For each pin on the notch's edges, the point of its net's wiring on the pin's layer nearest the edge (a wire's end
# or the centre of a via to the layer) and its distance to the pin's outer end and to the edge. A point within one
# wire width (24 nm) of the pin's outer end is an access point there.

import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from notch_pins import floorplan_notch  # noqa: E402


def read(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = {}
    section = text[text.index("\nPINS "):text.index("END PINS")]
    for record in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", record)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if name and layer and place and name.group(1).startswith("term_"):
            lx0, ly0, lx1, ly1 = (int(value) for value in layer.groups()[1:])
            px, py = int(place.group(1)), int(place.group(2))
            if place.group(3) != "N":
                sys.exit(f"wire-ends: pin {name.group(1)} has orientation {place.group(3)}, not N")
            pins[name.group(1)] = (layer.group(1), px + lx0, py + ly0, px + lx1, py + ly1)
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for record in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", record)
        if not name or name.group(1) not in pins:
            continue
        points = []
        for part in re.split(r"\s(?:\+ ROUTED|NEW)\s+", record)[1:]:
            layer = part.split()[0]
            via = re.search(r"\)\s+(\w+)\s*$", part.strip())
            x = y = None
            for px, py, _ in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)", part):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((layer, x, y))
            if via:
                # A via joins the layer named and the one above it, and stands at the last point
                below = int(layer[1:]) if layer[1:].isdigit() else 0
                points[-1] = (f"V{below}", x, y)
        nets[name.group(1)] = points
    return units, pins, nets


def main():
    path = sys.argv[1]
    notch_x, notch_y = floorplan_notch(Path(__file__).resolve().parents[3] / "flow" / "floorplan.tcl")
    units, pins, nets = read(path)
    nx, ny = round(notch_x * units), round(notch_y * units)
    kinds = Counter()
    for name in sorted(pins, key=lambda n: (len(n), n)):
        layer, x0, y0, x1, y1 = pins[name]
        west = x1 <= nx and y0 >= ny
        level = int(layer[1:])
        joined = {layer, f"V{level - 1}", f"V{level}"}
        points = [p for p in nets.get(name, []) if p[0] in joined and (y0 <= p[2] <= y1 if west else x0 <= p[1] <= x1)]
        if not points:
            print(f"wire-ends: {name}: no wire point on the pin's track")
            kinds["none"] += 1
            continue
        layer_at, x, y = max(points, key=lambda p: p[1] if west else p[2])
        end = x1 if west else y1
        at = x if west else y
        edge = nx if west else ny
        where = "at the pin's outer end" if abs(at - end) <= 24 else "inside the pin" if at < end else "past the pin"
        kinds[where] += 1
        print(f"wire-ends: {name} ({layer}, {'west' if west else 'south'} edge): nearest point on {layer_at} "
              f"{(end - at) / units:+.3f} um from the pin's outer end, {(edge - at) / units:.3f} um from the edge, {where}")
    print("wire-ends: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
