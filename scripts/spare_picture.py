# Spare cell picture

import re

import pya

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

# Read the die and the placed components
units = 1000
die = None
components = []
with open(def_file) as handle:
    statement = ""
    in_components = False
    for line in handle:
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            points = [int(value) for value in re.findall(r"-?\d+", text)]
            die = (points[0] / units, points[1] / units, points[2] / units, points[3] / units)
        elif text.startswith("COMPONENTS"):
            in_components = True
        elif text.startswith("END COMPONENTS"):
            break
        elif in_components:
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
if die is None or not components:
    raise SystemExit(f"spare_picture: no die or components in {def_file}")

# Draw cells, macros and spares on layers of their own
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("doha_lkp")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "cells", "macros", "spares"], 1)}
top.shapes(layers["die"]).insert(pya.DBox(*die))
spares = 0
drawn = 0
for name, master, x, y, width, height in components:
    if master.startswith("FILLER") or master.startswith("TAPCELL"):
        continue
    drawn += 1
    box = pya.DBox(x, y, x + width, y + height)
    if master.startswith("fakeram"):
        top.shapes(layers["macros"]).insert(box)
    elif name.startswith("spare_"):
        top.shapes(layers["spares"]).insert(box.enlarged(0.3, 0.3))
        spares += 1
    else:
        top.shapes(layers["cells"]).insert(box)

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
styles = {"die": ("#808080", 0, 1), "cells": ("#4a6a8a", 1, 0), "macros": ("#2e8b57", 1, 1), "spares": ("#ff3030", 1, 1)}
for kind, (color, filled, frame) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = frame
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(pya.DBox(*die).enlarged(2, 2))
view.save_image(picture, 1080, 720)
import os
os.remove(scratch)
print(f"spare_picture: {spares} spare cells drawn in red among {drawn} cells and macros into {picture}")
