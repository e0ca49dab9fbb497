#!/usr/bin/env python3
"""Draws the boxes that picture.tcl lists into a PNG, one colour a unit."""

import struct
import sys
import zlib

import numpy

PIXELS_PER_UM = 4
COLOURS = {
    "lane": (90, 90, 90),
    "sram": (40, 40, 120),
    "u_stream_rx": (230, 80, 60),
    "u_stream_tx": (240, 160, 40),
    "u_control": (80, 180, 80),
    "u_feedback": (60, 160, 220),
    "u_dispatch": (200, 90, 200),
    "u_map_port": (230, 220, 60),
}
OTHER = (200, 200, 200)
BACKGROUND = (255, 255, 255)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main(boxes_path, png_path):
    with open(boxes_path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    _, _, _, die_x, die_y = lines[0]
    width = int(float(die_x) * PIXELS_PER_UM) + 1
    height = int(float(die_y) * PIXELS_PER_UM) + 1
    image = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)

    # macros first, so that cells in the channels stay visible
    entries = sorted(lines[1:], key=lambda entry: entry[0] not in ("lane", "sram"))
    for unit, *corners in entries:
        x0, y0, x1, y1 = (int(float(value) * PIXELS_PER_UM) for value in corners)
        colour = COLOURS.get(unit, OTHER)
        image[height - 1 - y1:height - y0, x0:x1 + 1] = colour
        if unit in ("lane", "sram"):
            image[height - 1 - y1:height - y0, [x0, x1]] = BACKGROUND
            image[[height - 1 - y1, height - 1 - y0], x0:x1 + 1] = BACKGROUND
    write_png(png_path, image)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
