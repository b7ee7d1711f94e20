#!/usr/bin/env python3
# ------------------------------------------------------------------
# unit_picture.py    Placement picture with one colour per unit
# ------------------------------------------------------------------
"""Draws the cell boxes written by unit_cells.tcl into a PNG.

usage: unit_picture.py CELLS.csv OUT.png [--size PIXELS]
"""

import argparse
import struct
import sys
import zlib

COLOURS = {
    "u_run_buffer":       (230, 159, 0),
    "u_merge_tree":       (86, 180, 233),
    "u_tie_resolver":     (0, 158, 115),
    "u_index_buffer":     (240, 228, 66),
    "u_scheduler":        (213, 94, 0),
    "u_reorder_buffer":   (204, 121, 167),
    "u_output":           (255, 255, 255),
    "u_payload_loader":   (0, 114, 178),
    "u_descriptor_queue": (120, 80, 40),
    "u_gather":           (160, 60, 60),
    "u_apb_registers":    (140, 140, 140),
}
OTHER = (90, 90, 90)
MACRO = (60, 60, 60)
PIN = (255, 0, 0)
BACKGROUND = (0, 0, 0)
OUTLINE = (200, 200, 200)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("png")
    parser.add_argument("--size", type=int, default=800)
    args = parser.parse_args()

    boxes = []
    die = None
    with open(args.cells) as source:
        for line in source:
            fields = line.strip().split(",")
            if fields[0] == "die":
                die = (float(fields[1]), float(fields[2]))
            else:
                boxes.append((fields[0], *map(float, fields[1:5])))
    if die is None or not boxes:
        sys.exit("unit_picture: no outline or no cells in " + args.cells)

    legend_height = 24 * ((len(COLOURS) + 2 + 3) // 4) + 8
    size = args.size
    scale = (size - 20) / max(die)
    width, height = size, size + legend_height
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        left = max(0, min(width - 1, int(10 + x0 * scale)))
        right = max(left + 1, min(width, int(10 + x1 * scale + 0.999)))
        top = max(0, min(size - 1, int(size - 10 - y1 * scale)))
        bottom = max(top + 1, min(size, int(size - 10 - y0 * scale + 0.999)))
        for y in range(top, bottom):
            row = y * width * 3
            pixels[row + left * 3:row + right * 3] = bytes(colour) * (right - left)

    # Die box
    fill(0, 0, die[0], 0.3, OUTLINE)
    fill(0, die[1] - 0.3, die[0], die[1], OUTLINE)
    fill(0, 0, 0.3, die[1], OUTLINE)
    fill(die[0] - 0.3, 0, die[0], die[1], OUTLINE)

    # Macros first, then cells, then pins
    for unit, x0, y0, x1, y1 in sorted(boxes, key=lambda box: box[0] != "macro"):
        if unit == "pin":
            continue
        colour = MACRO if unit == "macro" else COLOURS.get(unit, OTHER)
        fill(x0, y0, x1, y1, colour)
    for unit, x0, y0, x1, y1 in boxes:
        if unit == "pin":
            fill(x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3, PIN)

    # Legend: a swatch per unit, in the order of the table above
    for index, (unit, colour) in enumerate(list(COLOURS.items()) + [("other", OTHER), ("macro", MACRO)]):
        column, row = index % 4, index // 4
        left = 10 + column * (size // 4)
        top = size + 6 + row * 24
        for y in range(top, top + 14):
            pixels[(y * width + left) * 3:(y * width + left + 28) * 3] = bytes(colour) * 28
        draw_text(pixels, width, left + 34, top + 3, unit.replace("u_", ""))

    write_png(args.png, width, height, pixels)


# Five-by-seven glyphs for the legend
GLYPHS = {
    "a": "00000 00000 01110 00001 01111 10001 01111", "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110", "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110", "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 01111 10001 10001 01111 00001 01110", "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110", "j": "00010 00000 00110 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010", "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10001 10001", "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110", "p": "00000 00000 11110 10001 11110 10000 10000",
    "q": "00000 00000 01101 10011 01111 00001 00001", "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110", "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101", "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010", "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 01111 00001 01110", "z": "00000 00000 11111 00010 00100 01000 11111",
    "_": "00000 00000 00000 00000 00000 00000 11111",
}


def draw_text(pixels, width, left, top, text):
    for index, letter in enumerate(text):
        rows = GLYPHS.get(letter, "00000 " * 7).split()
        for y, bits in enumerate(rows):
            for x, bit in enumerate(bits):
                if bit == "1":
                    offset = ((top + y) * width + left + index * 6 + x) * 3
                    if 0 <= offset < len(pixels) - 3:
                        pixels[offset:offset + 3] = b"\xff\xff\xff"


if __name__ == "__main__":
    main()
