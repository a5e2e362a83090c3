#!/usr/bin/env python3
"""Draw a global-route map as a picture.

Usage: congestion_png.py MAP DEF PICTURE

MAP is the gcell use that scripts/congestion_map.tcl writes (x0, y0, x1, y1 in um and the use in %), DEF the layout
it routed. Each gcell becomes a square of pixels: white below 50% use, then yellow to red from 50 to 100%, and
purple above 100%. The SRAM macros are drawn grey and the notch black, and north is up. The PNG is written with zlib
alone.
"""

import csv
import re
import struct
import sys
import zlib

LEF_DIR = "/opt/orfs/flow/platforms/asap7/lef"
SCALE = 3


def colour(use):
    if use < 50.0:
        return (255, 255, 255)
    if use > 100.0:
        return (128, 0, 160)
    share = (use - 50.0) / 50.0
    return (255, int(235 * (1.0 - share)), 0)


def macros(def_path):
    units = 1000
    sizes = {}
    boxes = []
    die = None
    notch = None
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            blockage = re.match(r"- LAYER M2 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
            if blockage and notch is None:
                notch = tuple(int(value) / units for value in blockage.groups())
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("DIEAREA"):
                numbers = [int(value) / units for value in re.findall(r"-?\d+", text)]
                die = (max(numbers[0::2]), max(numbers[1::2]))
            match = re.match(r"- (\S+) (fakeram\S+) .*\( (-?\d+) (-?\d+) \)", text)
            if match:
                cell = match.group(2)
                if cell not in sizes:
                    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(f"{LEF_DIR}/{cell}.lef").read())
                    sizes[cell] = (float(found.group(1)), float(found.group(2)))
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                boxes.append((x, y, x + sizes[cell][0], y + sizes[cell][1]))
            if text.startswith("END BLOCKAGES"):
                break
    if die is None or not boxes or notch is None:
        sys.exit(f"congestion-png: FAIL, no die area, macro or notch blockage in {def_path}")
    return die, boxes, notch


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    map_path, def_path, picture = sys.argv[1:]
    die, boxes, notch = macros(def_path)
    cells = []
    with open(map_path) as handle:
        rows = csv.reader(handle)
        next(rows, None)
        for row in rows:
            cells.append(tuple(float(value) for value in row))
    if not cells:
        sys.exit(f"congestion-png: FAIL, {map_path} holds no gcell")
    widths = {}
    for cell in cells:
        width = round(cell[2] - cell[0], 3)
        widths[width] = widths.get(width, 0) + 1
    step = max(widths, key=widths.get)
    columns = int(round(die[0] / step)) + 1
    rows_count = int(round(die[1] / step)) + 1
    grid = [[(255, 255, 255)] * columns for _ in range(rows_count)]
    for x0, y0, x1, y1, use in cells:
        column, row = int(x0 / step + 0.5), int(y0 / step + 0.5)
        if row < rows_count and column < columns:
            grid[row][column] = colour(use)
    for x0, y0, x1, y1 in boxes:
        for row in range(int(y0 / step), min(rows_count, int(y1 / step) + 1)):
            for column in range(int(x0 / step), min(columns, int(x1 / step) + 1)):
                grid[row][column] = (170, 170, 170)
    for row in range(int(notch[1] / step + 0.5), rows_count):
        for column in range(int(notch[0] / step + 0.5), columns):
            grid[row][column] = (0, 0, 0)
    width, height = columns * SCALE, rows_count * SCALE
    raw = bytearray()
    for row in reversed(range(rows_count)):
        line = bytearray()
        for column in range(columns):
            line.extend(bytes(grid[row][column]) * SCALE)
        for _ in range(SCALE):
            raw.append(0)
            raw.extend(line)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b"")
    open(picture, "wb").write(png)
    print(f"congestion-png: {len(cells)} gcells of {step:.2f} um drawn to {picture}")


if __name__ == "__main__":
    main()
