#!/usr/bin/env python3
# Pin positions of a derived outline
"""Moves release 1.4's pins onto a new L-shaped outline, or checks an abstract against that move.

Usage:
  pin_derive.py derive TABLE OUT --old W H NX NY --new W H NX NY
      read release 1.4's pin table (written by pin_positions.py) and write the signal pins on the new outline
  pin_derive.py relate OLD_LEF NEW_LEF --old W H NX NY --new W H NX NY
      fail unless NEW_LEF's signal pins are OLD_LEF's pins so moved, with the same names and directions

W x H is the bounding box and (NX, NY) the notch's inner corner, in um. Each signal pin lies on one of four edges:
the west and south edges of the die, and the notch's south edge (y = NY, from NX to W) and west edge (x = NX, from NY
to H). Along its edge, the pins fall into clusters, runs whose shapes lie less than 2.9 um apart (the term port's pitch is 2.78 um;
the output stream ends 3.0 um from the test pins). A cluster keeps its
pins' order, layers, sizes and pitch, and moves as one. On the die's edges its centre goes to the same fraction of the
new edge as of the old one; on the notch's edges it keeps its distance from the notch's inner corner, where the
abutting block's port is drawn from. Each move is snapped to 0.192 um, so that every pin stays on its layer's track
(M4 and M5 tracks at 0.048 um, M7 at 0.064 um). A pin on a notch edge also moves across with the edge, so that it
keeps touching it. Power pins are
the grid's straps and are left out.

The move stops with the reason if two clusters would swap or touch, or if a pin would leave its edge.
"""

import argparse
import re
import sys

HEADER = "pin,layer,x_min,y_min,x_max,y_max"
GRID = 0.192
CLUSTER_GAP = 2.9
POWER = ("VDD", "VSS")
EPS = 1e-6


def fail(message):
    sys.exit(f"pin-derive: FAIL, {message}")


# Read a pin table
def read_table(path):
    shapes = []
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table if not line.startswith("#")]
    if not lines or lines[0] != HEADER:
        fail(f"{path}: the header is not '{HEADER}'")
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 6 or not all(re.fullmatch(r"-?\d+\.\d{3}", value) for value in fields[2:]):
            fail(f"{path}: line '{line}' does not parse")
        shapes.append((fields[0], fields[1], *(float(value) for value in fields[2:])))
    return shapes


# Read the pins' shapes and directions from an abstract
def read_lef(path):
    shapes = []
    directions = {}
    name = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, start=1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) == 2:
                name = words[1]
                layer = None
            elif name is not None and words[0] == "DIRECTION":
                directions[name] = words[1]
            elif name is not None and words[0] == "LAYER":
                layer = words[1]
            elif name is not None and words[0] == "RECT":
                if layer is None or len(words) != 5:
                    fail(f"{path}:{number}: RECT does not parse in pin {name}")
                shapes.append((name, layer, *(float(value) for value in words[1:5])))
            elif name is not None and words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    if not shapes:
        fail(f"{path}: no pin found")
    return shapes, directions


# Find the edge of a pin shape and its place along it
def edge_of(shape, outline):
    name, layer, x0, y0, x1, y1 = shape
    width, height, notch_x, notch_y = outline
    if abs(x0) < EPS:
        return "west", (y0 + y1) / 2
    if abs(y0) < EPS:
        return "south", (x0 + x1) / 2
    if abs(y1 - notch_y) < EPS and x0 >= notch_x - EPS:
        return "notch_south", (x0 + x1) / 2
    if abs(x1 - notch_x) < EPS and y0 >= notch_y - EPS:
        return "notch_west", (y0 + y1) / 2
    fail(f"pin {name} ({layer} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}) lies on no edge of the outline")


# The span of each edge along its direction
def span(edge, outline):
    width, height, notch_x, notch_y = outline
    return {"west": (0.0, height), "south": (0.0, width), "notch_south": (notch_x, width),
            "notch_west": (notch_y, height)}[edge]


# Move the signal pins from the old outline to the new one
def derive(shapes, old, new):
    signal = [shape for shape in shapes if shape[0] not in POWER]
    by_edge = {}
    for shape in signal:
        edge, place = edge_of(shape, old)
        by_edge.setdefault(edge, []).append((place, shape))
    moved = []
    report = []
    for edge in sorted(by_edge):
        pins = sorted(by_edge[edge], key=lambda item: (item[0], item[1][0]))
        along_x = edge in ("south", "notch_south")

        # Cluster the pins along the edge
        clusters = [[pins[0]]]
        for item in pins[1:]:
            last = clusters[-1][-1]
            last_end = last[1][4] if along_x else last[1][5]
            start = item[1][2] if along_x else item[1][3]
            if start - last_end >= CLUSTER_GAP:
                clusters.append([item])
            else:
                clusters[-1].append(item)

        # Move each cluster to the same fraction of the new edge
        old_start, old_end = span(edge, old)
        new_start, new_end = span(edge, new)
        across = 0.0
        if edge == "notch_south":
            across = new[3] - old[3]
        elif edge == "notch_west":
            across = new[2] - old[2]
        previous_end = None
        for cluster in clusters:
            low = min((item[1][2] if along_x else item[1][3]) for item in cluster)
            high = max((item[1][4] if along_x else item[1][5]) for item in cluster)
            centre = (low + high) / 2
            if edge.startswith("notch"):
                target = centre + new_start - old_start
            else:
                target = new_start + (centre - old_start) * (new_end - new_start) / (old_end - old_start)
            shift = GRID * round((target - centre) / GRID)
            if low + shift < new_start - EPS or high + shift > new_end + EPS:
                fail(f"a cluster of {len(cluster)} pins on the {edge} edge would leave it")
            if previous_end is not None and low + shift <= previous_end + EPS:
                fail(f"two clusters on the {edge} edge would meet at {low + shift:.3f} um")
            previous_end = high + shift
            names = [item[1][0] for item in cluster]
            report.append(f"{edge:11} {len(cluster):4} pins {names[0]} .. {names[-1]}: "
                          f"{low:.3f}-{high:.3f} -> {low + shift:.3f}-{high + shift:.3f} um (move {shift:+.3f})")
            for _, (name, layer, x0, y0, x1, y1) in cluster:
                if along_x:
                    moved.append((name, layer, x0 + shift, y0 + across, x1 + shift, y1 + across))
                else:
                    moved.append((name, layer, x0 + across, y0 + shift, x1 + across, y1 + shift))
    return moved, report


def rounded(shape):
    return (shape[0], shape[1], *(f"{value:.3f}" for value in shape[2:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=("derive", "relate"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--old", nargs=4, type=float, required=True, metavar=("W", "H", "NX", "NY"))
    parser.add_argument("--new", nargs=4, type=float, required=True, metavar=("W", "H", "NX", "NY"))
    args = parser.parse_args()

    if args.action == "derive":
        moved, report = derive(read_table(args.source), args.old, args.new)
        for line in report:
            print(f"pin-derive: {line}")
        with open(args.target, "w") as table:
            table.write(f"# Signal pins of {args.source} moved to the outline {' x '.join(f'{v:.3f}' for v in args.new[:2])} um,"
                        f" notch at {args.new[2]:.3f}, {args.new[3]:.3f} um; written by scripts/pin_derive.py\n")
            table.write(HEADER + "\n")
            for shape in sorted(rounded(shape) for shape in moved):
                table.write(",".join(shape) + "\n")
        print(f"pin-derive: {len(moved)} pin shapes written to {args.target}")
        return

    # Compare a new abstract with the move of the old one
    old_shapes, old_directions = read_lef(args.source)
    new_shapes, new_directions = read_lef(args.target)
    moved, report = derive(old_shapes, args.old, args.new)
    findings = []
    old_names = set(old_directions)
    new_names = set(new_directions)
    for name in sorted(old_names ^ new_names):
        findings.append(f"{name} is in only one of the abstracts")
    for name in sorted(old_names & new_names):
        if old_directions[name] != new_directions[name]:
            findings.append(f"{name} is {new_directions[name]}, release 1.4 has {old_directions[name]}")
    expected = {}
    for shape in moved:
        expected.setdefault(shape[0], []).append(rounded(shape)[1:])
    found = {}
    for shape in new_shapes:
        if shape[0] not in POWER:
            found.setdefault(shape[0], []).append(rounded(shape)[1:])
    for name in sorted(set(expected) | set(found)):
        if sorted(expected.get(name, [])) != sorted(found.get(name, [])):
            findings.append(f"{name} is {sorted(found.get(name, []))}, the move gives {sorted(expected.get(name, []))}")
    edges = {}
    for shape in moved:
        edges.setdefault(edge_of(shape, args.new)[0], set()).add(shape[0])
    for finding in findings[:20]:
        print(f"pin-derive: {finding}")
    if findings:
        fail(f"{len(findings)} findings: {args.target}'s pins are not {args.source}'s moved to the new outline")
    layers = sorted({shape[1] for shape in moved})
    print(f"pin-derive: ok, {len(expected)} signal pins of {args.target} equal {args.source}'s moved to the new outline "
          f"(names and directions equal; edges {', '.join(f'{edge} {len(names)}' for edge, names in sorted(edges.items()))}; "
          f"layers {' '.join(layers)}; {len(report)} clusters, each with its order, sizes and pitch)")


if __name__ == "__main__":
    main()
