#!/usr/bin/env python3
"""Placement map: cell density in 10 um bins, coloured by the unit with the most area."""
import argparse
import collections
import struct
import zlib

COLOURS = {
    "u_rs_decoder.u_solver": (230, 60, 60),
    "u_rs_decoder.u_search": (240, 150, 0),
    "u_rs_decoder.u_fold": (220, 0, 220),
    "u_stage_sequencer": (40, 200, 40),
    "g_engine[0].u_engine": (50, 110, 250),
    "u_out_port": (0, 200, 220),
    "u_bank_switch": (230, 230, 0),
}
OTHER = (150, 150, 150)
MACRO = (255, 255, 255)
BIN = 10.0
SCALE = 3


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("png")
    args = parser.parse_args()

    area = collections.defaultdict(collections.Counter)
    macros = []
    width = height = None
    with open(args.cells) as cells:
        for line in cells:
            fields = line.split()
            if fields[0] == "die":
                width, height = float(fields[1]), float(fields[2])
            elif fields[0] == "macro":
                macros.append([float(value) for value in fields[1:5]])
            else:
                x, y, cell_area = float(fields[1]), float(fields[2]), float(fields[3])
                area[(int(x // BIN), int(y // BIN))][fields[4]] += cell_area
    if width is None or not area:
        raise SystemExit("placement map: no die or no cells in " + args.cells)

    columns, rows = int(width // BIN) + 1, int(height // BIN) + 1
    image = []
    for row in reversed(range(rows)):
        line = bytearray()
        for column in range(columns):
            x, y = (column + 0.5) * BIN, (row + 0.5) * BIN
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros):
                pixel = MACRO
            elif (column, row) in area:
                units = area[(column, row)]
                density = min(1.0, sum(units.values()) / (BIN * BIN) / 0.6)
                colour = COLOURS.get(units.most_common(1)[0][0], OTHER)
                pixel = tuple(int(value * (0.25 + 0.75 * density)) for value in colour)
            else:
                pixel = (0, 0, 0)
            line += bytes(pixel) * SCALE
        image.extend([b"\x00" + bytes(line)] * SCALE)
    header = struct.pack(">IIBBBBB", columns * SCALE, rows * SCALE, 8, 2, 0, 0, 0)
    with open(args.png, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(image), 9))
                  + chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
