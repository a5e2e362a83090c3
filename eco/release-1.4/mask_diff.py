# Mask comparison of two layouts

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def read_layer_names(platform):
    """Name each layer/datatype as the kit's layer properties and LEF/DEF map do."""
    names = {}
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    if os.path.exists(technology):
        text = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
        for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name)
    if os.path.exists(properties):
        for node in ElementTree.parse(properties).getroot().iter("properties"):
            source = re.match(r"(\d+)/(\d+)@", node.findtext("source") or "")
            name = re.sub(r"^\d+\s*/\s*\d+\s+", "", node.findtext("name") or "").strip()
            if source and name:
                names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def read_layout(path, top_name):
    """Read a GDS and return the layout and its top cell."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"mask-diff: FAIL cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells())
        sys.exit(f"mask-diff: FAIL {path} has no cell {top_name} (top cells: {tops})")
    if top.bbox().empty():
        sys.exit(f"mask-diff: FAIL the cell {top_name} of {path} is empty")
    return layout, top


def instance_counts(layout, top):
    """Count how often each cell is placed under the top cell."""
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = counts[index]
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += count * instance.cell_inst.size()
    return counts


def flat_shapes(layout, counts, layer):
    """Count the shapes of a layer as the flattened top cell holds them."""
    return sum(count * layout.cell(index).shapes(layer).size() for index, count in counts.items())


def flat_texts(layout, top, counts, layer):
    """List the texts of a layer as (string, x, y), or none when no cell holds any."""
    if not any(next(layout.cell(index).shapes(layer).each(db.Shapes.STexts), None) for index in counts):
        return []
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    return sorted((text.string, text.x, text.y) for text in db.Texts(shapes).each())


def xor_region(old, new, tile, threads):
    """XOR one layer of the two layouts tile by tile."""
    processor = db.TilingProcessor()
    processor.dbu = old[0].dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    # A layer with texts alone has no extent and would get no tiles, so both top cells set the frame
    processor.frame = old[1].dbbox() + new[1].dbbox()
    processor.input("old", old[1].begin_shapes_rec(old[2]))
    processor.input("new", new[1].begin_shapes_rec(new[2]))
    result = db.Region()
    processor.output("difference", result)
    processor.queue("_output(difference, (old ^ new) & _tile)")
    processor.execute("mask-diff")
    return result.merged()


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True, help="top cell to compare")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()
    lines = []

    def report(text):
        print(text, flush=True)
        lines.append(text)

    # Read both layouts
    report(f"mask-diff: old {args.old}")
    report(f"mask-diff: new {args.new}")
    old_layout, old_top = read_layout(args.old, args.top)
    new_layout, new_top = read_layout(args.new, args.top)
    if old_layout.dbu != new_layout.dbu:
        sys.exit(f"mask-diff: FAIL the database units differ ({old_layout.dbu} and {new_layout.dbu} um)")
    dbu = old_layout.dbu
    report(f"mask-diff: read both layouts in {time.time() - start:.0f} s, top cell {args.top}")

    # Take every layer that either layout holds
    pairs = set()
    for layout in (old_layout, new_layout):
        pairs.update((info.layer, info.datatype) for info in layout.layer_infos())
    pairs = sorted(pairs)
    names = read_layer_names(args.platform)
    old_counts = instance_counts(old_layout, old_top)
    new_counts = instance_counts(new_layout, new_top)

    # Compare each layer
    report(f"mask-diff: {len(pairs)} layers, tiles of {args.tile:g} um, {args.threads} threads")
    report(f"  {'layer':18} {'gds':>7} {'old shapes':>11} {'new shapes':>11} {'xor um2':>11} {'texts':>6}  "
           "xor extent (um)")
    differ = []
    for layer, datatype in pairs:
        began = time.time()
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        old_index = old_layout.layer(layer, datatype)
        new_index = new_layout.layer(layer, datatype)
        difference = xor_region((old_layout, old_top, old_index), (new_layout, new_top, new_index), args.tile,
                                args.threads)
        area = difference.area() * dbu * dbu
        old_texts = flat_texts(old_layout, old_top, old_counts, old_index)
        new_texts = flat_texts(new_layout, new_top, new_counts, new_index)
        texts = len(set(old_texts) ^ set(new_texts))
        extent = ""
        if not difference.is_empty():
            box = difference.bbox().to_dtype(dbu)
            extent = f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})"
        report(f"  {name:18} {layer:>3}/{datatype:<3} {flat_shapes(old_layout, old_counts, old_index):11d} "
               f"{flat_shapes(new_layout, new_counts, new_index):11d} {area:11.4f} {texts:6d}  {extent}"
               f"{'' if extent else '-'}  [{time.time() - began:.1f} s]")
        if area > 0 or texts:
            differ.append(f"{name} ({layer}/{datatype})")

    # Summarize
    report(f"mask-diff: run time {time.time() - start:.0f} s")
    report(f"mask-diff: {len(differ)} of {len(pairs)} layers differ: {', '.join(differ) if differ else 'none'}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
