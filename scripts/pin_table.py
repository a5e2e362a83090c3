#!/usr/bin/env python3
# Pin table of the abstract

import argparse
import math
import re
import sys

# The notch's corner lies on the grid of the kit's cell sites, and the abstract's shapes stop just short of it, so
# the free corner of the abstract is rounded up to that grid.
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# The pins on the notch's edges reach them: the pin ECO extends them from 0.1 um inside the L, where the floorplan
# puts them, to the edge (scripts/notch_pins.py checks that in full).
NOTCH_GAP = 0.0

EPSILON = 0.0005

SIDES = [
    ("N", "North edge"),
    ("E", "East edge"),
    ("S", "South edge"),
    ("W", "West edge"),
    ("notch_S", "Notch, south edge"),
    ("notch_W", "Notch, west edge"),
]

# Side and layers of each pin family, as the floorplan places them
PLACEMENT = [
    (r"s_axis_.*", "W", {"M4"}),
    (r"m_axis_.*", "S", {"M5", "M7"}),
    (r"apb_.*", "S", {"M5", "M7"}),
    (r"scan_(in|out)\[\d+\]", "S", {"M5"}),
    (r"scan_en|test_mode|clk|pclk|rst_n|presetn", "S", {"M5"}),
    (r"term_num\[\d+\]|term_valid|term_ready|term_last", "notch_S", {"M5"}),
    (r"term_den\[\d+\]", "notch_W", {"M4"}),
]
SUPPLY_LAYERS = {"M9"}


def read_lef(path):
    """Read the macro's size, pins and obstructions."""
    macro = {"pins": [], "obstructions": [], "origin": (0.0, 0.0)}
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "SIZE":
                macro["width"] = float(words[1])
                macro["height"] = float(words[3])
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                section = "pin"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin["name"]:
                macro["pins"].append(pin)
                section = None
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and section == "obs" and len(words) == 1:
                section = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and section in ("pin", "obs"):
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if section == "pin":
                    pin["shapes"].append(shape)
                else:
                    macro["obstructions"].append(shape)
    if "width" not in macro or not macro["pins"]:
        raise SystemExit(f"pin-table: FAIL {path} holds no macro with a size and pins")
    dx, dy = macro["origin"]
    for item in macro["pins"]:
        item["shapes"] = [(shape[0], shape[1] + dx, shape[2] + dy, shape[3] + dx, shape[4] + dy) for shape in item["shapes"]]
    macro["obstructions"] = [
        (shape[0], shape[1] + dx, shape[2] + dy, shape[3] + dx, shape[4] + dy) for shape in macro["obstructions"]
    ]
    return macro


def find_notch(macro):
    """Find the largest free box at the northeast corner, rounded up to the site grid."""
    width = macro["width"]
    height = macro["height"]
    shapes = macro["obstructions"] + [shape for pin in macro["pins"] for shape in pin["shapes"]]
    shapes.sort(key=lambda shape: -shape[3])
    best = (0.0, width, height)
    reach = 0.0
    index = 0
    for left in sorted({shape[3] for shape in shapes} | {0.0}, reverse=True):
        while index < len(shapes) and shapes[index][3] > left + EPSILON:
            reach = max(reach, shapes[index][4])
            index += 1
        area = (width - left) * (height - reach)
        if area > best[0]:
            best = (area, left, reach)
    if best[0] <= 0.0:
        raise SystemExit("pin-table: FAIL the abstract has no free corner in the northeast, so no notch")
    notch_x = SITE_WIDTH * math.ceil(best[1] / SITE_WIDTH - 1e-6)
    notch_y = ROW_HEIGHT * math.ceil(best[2] / ROW_HEIGHT - 1e-6)
    return notch_x, notch_y


def shape_side(shape, macro, notch):
    """Name the edge that a pin shape lies on."""
    _, x0, y0, x1, y1 = shape
    width = macro["width"]
    height = macro["height"]
    notch_x, notch_y = notch
    if y0 <= EPSILON and x1 <= width + EPSILON:
        return "S"
    if x0 <= EPSILON and y1 <= height + EPSILON:
        return "W"
    if x1 >= width - EPSILON and y1 <= notch_y + EPSILON:
        return "E"
    if y1 >= height - EPSILON and x1 <= notch_x + EPSILON:
        return "N"
    if notch_y - NOTCH_GAP - EPSILON <= y1 <= notch_y + EPSILON and x0 >= notch_x - EPSILON:
        return "notch_S"
    if notch_x - NOTCH_GAP - EPSILON <= x1 <= notch_x + EPSILON and y0 >= notch_y - EPSILON:
        return "notch_W"
    return "none"


def describe(macro, notch):
    """Give each signal pin its side, layers and center."""
    rows = []
    for pin in macro["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise SystemExit(f"pin-table: FAIL pin {pin['name']} has no shape")
        sides = sorted({shape_side(shape, macro, notch) for shape in pin["shapes"]})
        layers = sorted({shape[0] for shape in pin["shapes"]})
        x = (min(shape[1] for shape in pin["shapes"]) + max(shape[3] for shape in pin["shapes"])) / 2
        y = (min(shape[2] for shape in pin["shapes"]) + max(shape[4] for shape in pin["shapes"])) / 2
        side = sides[0] if len(sides) == 1 else "none"
        rows.append({"name": pin["name"], "direction": pin["direction"], "layers": layers, "side": side, "x": x, "y": y})
    return rows


def check(macro, notch, rows):
    """Check each pin's side and layer against the floorplan."""
    failures = []
    counts = {}
    for row in rows:
        rule = next((entry for entry in PLACEMENT if re.fullmatch(entry[0], row["name"])), None)
        if rule is None:
            failures.append(f"{row['name']} has no placement rule")
            continue
        _, side, layers = rule
        if row["side"] != side:
            found = "no edge" if row["side"] == "none" else row["side"]
            failures.append(f"{row['name']} lies on {found}, not on {side}")
        if not set(row["layers"]) <= layers:
            failures.append(f"{row['name']} is on {', '.join(row['layers'])}, not on {' or '.join(sorted(layers))}")
        key = (row["side"], ", ".join(row["layers"]))
        counts[key] = counts.get(key, 0) + 1
    for pin in macro["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            layers = {shape[0] for shape in pin["shapes"]}
            if not layers or not layers <= SUPPLY_LAYERS:
                failures.append(f"supply pin {pin['name']} is on {', '.join(sorted(layers)) or 'no layer'}")
    print(f"pin-check: notch from x = {notch[0]:.3f}, y = {notch[1]:.3f} um in a {macro['width']:.3f} x "
          f"{macro['height']:.3f} um outline")
    for (side, layers), count in sorted(counts.items()):
        print(f"pin-check: {count:4d} pins on {side} in {layers}")
    for failure in failures:
        print(f"pin-check: FAIL {failure}")
    if failures:
        print(f"pin-check: FAIL {len(failures)} of {len(rows)} signal pins or supplies off their side or layer")
        return 1
    print(f"pin-check: ok, all {len(rows)} signal pins on their sides and layers, supplies on {', '.join(sorted(SUPPLY_LAYERS))}")
    return 0


def simple_table(header, rows):
    """Format rows as a simple RST table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(macro, notch, rows, lef_path, out_path):
    """Write the outline and the pins by side as RST."""
    width = macro["width"]
    height = macro["height"]
    notch_x, notch_y = notch
    name = macro["name"]
    lines = [f".. generated by make doc-pins from {lef_path}", ""]
    title = f"Pins of {name}"
    lines += [title, "=" * len(title), ""]
    lines += [
        f"The {name} abstract is an L, a {width:.3f} um by {height:.3f} um box less the notch at its northeast "
        f"corner. Coordinates are in um from the lower left corner of the box, and each pin is given at the center "
        f"of its shape.",
        "",
    ]
    lines += ["Outline", "-------", ""]
    corners = [(0.0, 0.0), (width, 0.0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0.0, height)]
    outline = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in corners)
    notch_area = (width - notch_x) * (height - notch_y)
    lines += simple_table(
        ["Item", "Value"],
        [
            ["Bounding box", f"(0.000, 0.000) to ({width:.3f}, {height:.3f}), {width * height:.1f} um2"],
            ["Notch", f"({notch_x:.3f}, {notch_y:.3f}) to ({width:.3f}, {height:.3f}), {notch_area:.1f} um2"],
            ["Outline", outline],
            ["Area of the L", f"{width * height - notch_area:.1f} um2"],
        ],
    )
    lines.append("")
    for side, heading in SIDES:
        on_side = [row for row in rows if row["side"] == side]
        along_x = side in ("N", "S", "notch_S")
        on_side.sort(key=lambda row: (row["x"], row["y"]) if along_x else (row["y"], row["x"]))
        lines += [heading, "-" * len(heading), ""]
        if not on_side:
            lines += ["No pins.", ""]
            continue
        lines += [f"{len(on_side)} pins, in order along the edge.", ""]
        lines += simple_table(
            ["Pin", "Direction", "Layer", "x", "y"],
            [[row["name"], row["direction"], ", ".join(row["layers"]), f"{row['x']:.3f}", f"{row['y']:.3f}"] for row in on_side],
        )
        lines.append("")
    stray = [row["name"] for row in rows if row["side"] == "none"]
    if stray:
        raise SystemExit(f"pin-table: FAIL {len(stray)} pins lie on no edge, first {', '.join(stray[:5])}")
    supplies = [pin for pin in macro["pins"] if pin["use"] in ("POWER", "GROUND")]
    lines += ["Supplies", "--------", ""]
    lines += simple_table(
        ["Pin", "Use", "Layer", "Shapes"],
        [[pin["name"], pin["use"].lower(), ", ".join(sorted({shape[0] for shape in pin["shapes"]})), str(len(pin["shapes"]))]
         for pin in supplies],
    )
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin-table: {len(rows)} signal pins and {len(supplies)} supplies of {name} in {out_path}")


def main():
    parser = argparse.ArgumentParser(description="Pin table of an abstract LEF")
    parser.add_argument("lef")
    parser.add_argument("output", nargs="?", help="RST file to write")
    parser.add_argument("--check", action="store_true", help="check each pin's side and layer")
    arguments = parser.parse_args()
    if not arguments.check and not arguments.output:
        parser.error("give an output file, --check, or both")
    macro = read_lef(arguments.lef)
    notch = find_notch(macro)
    rows = describe(macro, notch)
    status = check(macro, notch, rows) if arguments.check else 0
    if arguments.output:
        write_table(macro, notch, rows, arguments.lef, arguments.output)
    return status


if __name__ == "__main__":
    sys.exit(main())
