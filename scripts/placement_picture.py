#!/usr/bin/env python3
"""Draws the placed cells of each unit in its own colour, from placement_boxes.tcl's list."""

import re
import struct
import sys
import zlib

PIXELS_PER_UM = 3
COLOURS = {
    "u_basis": (220, 60, 60),
    "u_vector": (60, 60, 220),
    "u_scalar": (150, 60, 200),
    "u_sequencer": (0, 160, 160),
    "u_link": (240, 160, 0),
    "u_packet": (200, 120, 0),
    "u_capture": (0, 150, 0),
    "u_tree": (0, 0, 0),
    "macro": (90, 90, 90),
}


def colour(unit):
    if unit in COLOURS:
        return COLOURS[unit]
    lane = re.search(r"lane\\?\[(\d+)", unit)
    if lane:
        k = int(lane.group(1))
        return (255 - 10 * k, 200 - 8 * k, 40 + 15 * k) if k % 2 else (120 + 10 * k, 200, 80 + 10 * k)
    return (180, 180, 180)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def main(source, target):
    lines = [line.split() for line in open(source)]
    width = int(int(lines[0][1]) / 1000 * PIXELS_PER_UM) + 1
    height = int(int(lines[0][2]) / 1000 * PIXELS_PER_UM) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]
    for unit, *box in lines[1:]:
        x0, y0, x1, y1 = (int(value) / 1000 * PIXELS_PER_UM for value in box)
        shade = colour(unit)
        for y in range(int(y0), min(max(int(y0) + 1, int(y1)), height)):
            row = image[height - 1 - y]
            for x in range(int(x0), min(max(int(x0) + 1, int(x1)), width)):
                row[x] = shade
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(target, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
