#!/usr/bin/env python3
"""Placement picture coloured by unit

Draws the cell boxes that scripts/report_units.tcl writes (cells.txt) into a PNG, one colour per
unit of the ring merge, grey for the rest of the block and black for the macros.
Usage: unit_map.py CELLS_TXT OUT_PNG [WIDTH_PX]
"""

import struct
import sys
import zlib

COLOURS = {
    "bank0": (220, 40, 40),
    "bank1": (40, 80, 230),
    "match": (40, 170, 60),
    "close": (230, 150, 20),
    "ports": (130, 60, 20),
    "seam0": (240, 200, 40),
    "seam1": (190, 160, 30),
    "queue": (150, 60, 190),
    "counters": (120, 120, 60),
    "macro": (0, 0, 0),
}
OTHER = (185, 185, 185)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: unit_map.py CELLS_TXT OUT_PNG [WIDTH_PX]")
    cells = []
    for line in open(sys.argv[1]):
        unit, x0, y0, x1, y1 = line.split()
        cells.append((unit, float(x0), float(y0), float(x1), float(y1)))
    if not cells:
        sys.exit("unit map: no cells in " + sys.argv[1])
    span_x = max(c[3] for c in cells)
    span_y = max(c[4] for c in cells)
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    scale = width / span_x
    height = int(span_y * scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    # macros first, cells over them
    for unit, x0, y0, x1, y1 in sorted(cells, key=lambda c: c[0] != "macro"):
        colour = COLOURS.get(unit, OTHER)
        left = int(x0 * scale)
        right = max(left + 1, int(x1 * scale))
        top = height - 1 - int(y1 * scale)
        bottom = max(top + 1, height - 1 - int(y0 * scale))
        for y in range(max(0, top), min(height, bottom)):
            row = y * width * 3
            for x in range(max(0, left), min(width, right)):
                pixels[row + 3 * x:row + 3 * x + 3] = bytes(colour)
    write_png(sys.argv[2], width, height, pixels)
    print("unit map: %d cells drawn into %s (%d x %d)" % (len(cells), sys.argv[2], width, height))


if __name__ == "__main__":
    main()
