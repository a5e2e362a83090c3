# GDS merge
import glob
import re
import sys

import pya

# Cells with no layout of their own
# The SRAMs are abstracts in the kit, so they stay empty and sign-off treats them as black boxes.
EMPTY_ALLOWED = re.compile(r"fakeram")

print(f"gds: {def_file} -> {gds_file}")

# Load the technology with the kit's layer map
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options

# Name every LEF by its full path
# The technology file names its LEF relative to the DEF's folder, so a DEF from elsewhere would lose its vias.
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeram7_64x256.lef"]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Read the routed design
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Empty the cell abstracts so that the kit's layouts replace them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the standard-cell layouts
for cells in sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds")):
    print(f"gds: cells from {cells}")
    layout.read(cells)

# Keep the design's own tree
final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

# Check that every cell has its layout
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if EMPTY_ALLOWED.search(cell.name):
            print(f"gds: {cell.name} stays an empty abstract")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is placed nowhere")
        errors += 1

# Write the stream without dates, so that a rebuild gives the same file
if errors:
    sys.exit(f"gds: {errors} errors, nothing written")
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(gds_file, save_options)
print(f"gds: wrote {gds_file} with {final.cells()} cells")
