# Spare cell picture

import os
import re
import sys

import pya

SPARE = re.compile(r"^spare_([a-z]+\d?)_x(\d+)_y(\d+)_([a-z0-9]+?)(?:_(\d+))?$")


# Stop with exit code 1
# The script runner turns SystemExit with a message into success, so the message is printed and the code given.
def fail(message):
    print(f"spare_picture: FAIL {message}", flush=True)
    sys.exit(1)


# Settings from the command line (klayout -rd name=value)
def_file = globals()["def_file"]
picture = globals()["picture"]
platform = globals()["platform"]

# Read the cell sizes from the kit's LEFs
sizes = {}
for name in ["asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
             "fakeram_256x64", "fakeram7_64x256"]:
    master = None
    with open(f"{platform}/lef/{name}.lef") as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                master = fields[1]
            elif fields[:1] == ["SIZE"] and master:
                sizes[master] = (float(fields[1]), float(fields[3]))

# Read the die, the placed components and the spares' connections
units = 1000
die = None
components = []
spare_pins = {}
print(f"spare_picture: reading {def_file}")
with open(def_file) as handle:
    statement = ""
    section = None
    net = None
    for line in handle:
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (points[0] / units, points[1] / units, points[2] / units, points[3] / units)
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            continue
        if text.startswith("END COMPONENTS"):
            section = None
        elif text.startswith("END NETS"):
            section = "done"
            break
        elif section == "components":
            statement += " " + text
            if not text.endswith(";"):
                continue
            match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            statement = ""
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("W", "E", "FW", "FE"):
                    width, height = height, width
                components.append((match.group(1), match.group(2), int(match.group(3)) / units,
                                   int(match.group(4)) / units, width, height))
        elif section == "nets":
            # Note the net of every spare pin, up to the net's first option
            if text.startswith("- "):
                net = text.split()[1]
                text = text[2 + len(net):]
            if net is None:
                continue
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0]):
                if instance.startswith("spare_"):
                    spare_pins.setdefault(instance, {})[pin] = net
            if "+" in text or text.endswith(";"):
                net = None
if die is None or not components:
    fail(f"no die or components in {def_file}")
if section != "done":
    fail(f"no complete NETS section in {def_file}")
print(f"spare_picture: {len(components)} placed components, {len(spare_pins)} connected spares")

# Find the spares that a fix has used
# A spare is used once one of its pins is on a net other than the tie net of its group.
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
        fail(f"the group of {name} has no tie cell")
    if set(pins.values()) - tie_nets[group]:
        used[name] = group
for name in sorted(used):
    print(f"spare_picture: used {name}")

# Draw cells, macros and spares on layers of their own
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("doha_lkp")
kinds = ["die", "cells", "macros", "spares", "used", "frame", "line"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
top.shapes(layers["die"]).insert(pya.DBox(*die))
spares = 0
drawn = []
for name, master, x, y, width, height in components:
    if master.startswith("FILLER") or master.startswith("TAPCELL"):
        continue
    box = pya.DBox(x, y, x + width, y + height)
    if master.startswith("fakeram"):
        kind = "macros"
        top.shapes(layers[kind]).insert(box)
    elif name in used:
        kind = "used"
        top.shapes(layers[kind]).insert(box.enlarged(0.8, 0.8))
    elif name.startswith("spare_"):
        kind = "spares"
        top.shapes(layers[kind]).insert(box.enlarged(0.3, 0.3))
        spares += 1
    else:
        kind = "cells"
        top.shapes(layers[kind]).insert(box)
    drawn.append((name, kind, box))

# Magnify the group with the most used spares
# A group spans a few microns, which the picture shows as a few pixels. The group is therefore drawn again, enlarged,
# in the nearest empty part of the die, framed and joined to its place.
groups = {}
for name, group in used.items():
    groups.setdefault(group, []).append(name)
dense = max(groups.items(), key=lambda item: (len(item[1]), item[0]), default=(None, []))
if len(dense[1]) > 1:
    window = pya.DBox()
    for name, kind, box in drawn:
        if name.startswith(dense[0] + "_"):
            window += box
    window = window.enlarged(1.0, 1.0)
    die_box = pya.DBox(*die)
    scale = min(0.25 * die_box.width() / window.width(), 0.15 * die_box.height() / window.height())

    # Grid the die by what is drawn on it
    step = 2.0
    columns = int(die_box.width() / step) + 1
    rows = int(die_box.height() / step) + 1
    taken = [[0] * (columns + 1) for _ in range(rows + 1)]
    for name, kind, box in drawn:
        bottom, top_row = int((box.bottom - die_box.bottom) / step), int((box.top - die_box.bottom) / step)
        left, right = int((box.left - die_box.left) / step), int((box.right - die_box.left) / step)
        for row in range(max(0, bottom), min(rows, top_row + 1)):
            for column in range(max(0, left), min(columns, right + 1)):
                taken[row + 1][column + 1] = 1
    for row in range(1, rows + 1):
        for column in range(1, columns + 1):
            taken[row][column] += taken[row - 1][column] + taken[row][column - 1] - taken[row - 1][column - 1]

    # Place the detail in the free spot nearest to its group, where the joining line crosses no other used spare
    span_x = int(window.width() * scale / step) + 3
    span_y = int(window.height() * scale / step) + 3
    spots = []
    for row in range(0, rows - span_y + 1):
        for column in range(0, columns - span_x + 1):
            filled = (taken[row + span_y][column + span_x] - taken[row][column + span_x] - taken[row + span_y][column]
                      + taken[row][column])
            if not filled:
                center = pya.DPoint(die_box.left + (column + span_x / 2) * step,
                                    die_box.bottom + (row + span_y / 2) * step)
                spots.append((center.distance(window.center()), center))
    others = pya.Region()
    for name, kind, box in drawn:
        if kind == "used" and used[name] != dense[0]:
            others.insert(box.enlarged(1.0, 1.0).to_itype(layout.dbu))
    best = None
    for distance, center in sorted(spots, key=lambda spot: (spot[0], spot[1].x, spot[1].y)):
        line = pya.Region(pya.DPath([window.center(), center], 0.3).to_itype(layout.dbu))
        if (line & others).is_empty():
            best = (distance, center)
            break
    if best is None:
        print(f"spare_picture: no empty area holds the detail of {dense[0]}, drawn without it")
    else:
        detail = pya.DBox(best[1].x - window.width() * scale / 2, best[1].y - window.height() * scale / 2,
                          best[1].x + window.width() * scale / 2, best[1].y + window.height() * scale / 2)
        to_detail = (pya.DCplxTrans(1.0, 0, False, detail.left, detail.bottom) * pya.DCplxTrans(scale)
                     * pya.DCplxTrans(1.0, 0, False, -window.left, -window.bottom))
        for name, kind, box in drawn:
            if box.overlaps(window):
                top.shapes(layers[kind]).insert(to_detail * (box & window))
        top.shapes(layers["frame"]).insert(window)
        top.shapes(layers["frame"]).insert(detail)
        line = pya.Region(pya.DPath([window.center(), detail.center()], 0.3).to_itype(layout.dbu))
        line -= pya.Region(window.to_itype(layout.dbu)) + pya.Region(detail.to_itype(layout.dbu))
        top.shapes(layers["line"]).insert(line)
        print(f"spare_picture: {dense[0]} magnified {scale:.0f} times at ({detail.left:.1f}, {detail.bottom:.1f})")

# Render the picture
# The drawing goes through a scratch file beside the picture, which LayoutView loads.
scratch = picture + ".oas"
layout.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, False)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
styles = {"die": ("#808080", "#808080", 0, 1), "cells": ("#4a6a8a", "#4a6a8a", 1, 0),
          "macros": ("#2e8b57", "#2e8b57", 1, 1), "spares": ("#ff3030", "#ff3030", 1, 1),
          "used": ("#2080ff", "#ffffff", 1, 1), "frame": ("#ffffff", "#ffffff", 0, 1),
          "line": ("#ffffff", "#ffffff", 1, 0)}
for kind, (fill, outline, filled, frame) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind) + 1}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(outline[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = frame
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(pya.DBox(*die).enlarged(2, 2))
view.save_image(picture, 1080, 720)
os.remove(scratch)
print(f"spare_picture: {spares} free spare cells drawn in red and {len(used)} used ones in blue among {len(drawn)} "
      f"cells and macros into {picture}")
