#!/usr/bin/env python3
"""Draw a placement dump as a small PNG, one pixel block per tile."""

import argparse
import collections
import csv
import struct
import sys
import zlib

WIDTH, HEIGHT, SCALE = 127, 96, 4

# UNIT COLOURS
UNITS = [
    ("u_core_engine.u_mem", (230, 60, 60)),
    ("u_core_engine", (240, 150, 40)),
    ("g_lane[0]", (60, 120, 230)),
    ("g_lane[1]", (40, 190, 200)),
    ("u_rx_link", (60, 180, 60)),
    ("u_tx_link", (170, 80, 200)),
    ("u_host_port", (200, 200, 60)),
    ("u_cal_store", (140, 140, 140)),
]
OTHER = (90, 90, 90)
BACKGROUND = (16, 16, 16)


def unit_of(cell):
    for prefix, colour in UNITS:
        if cell.startswith(prefix):
            return colour
    return OTHER


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("png")
    args = parser.parse_args()

    tiles = collections.defaultdict(collections.Counter)
    count = 0
    with open(args.dump) as dump:
        for row in csv.DictReader(dump):
            x, y = int(row["x"]), int(row["y"])
            tiles[(x, y)][unit_of(row["cell"])] += 1
            count += 1
    if count == 0:
        sys.exit("placement_png: no placed cells in %s" % args.dump)

    pixels = [[0] * (3 * WIDTH * SCALE) for _ in range(HEIGHT * SCALE)]
    for y in range(HEIGHT):
        for x in range(WIDTH):
            colour = BACKGROUND
            if (x, y) in tiles:
                colour, cells = tiles[(x, y)].most_common(1)[0]
                weight = min(1.0, 0.35 + cells / 24.0)
                colour = tuple(int(c * weight) for c in colour)
            for dy in range(SCALE):
                line = pixels[y * SCALE + dy]
                for dx in range(SCALE):
                    base = 3 * (x * SCALE + dx)
                    line[base:base + 3] = colour
    write_png(args.png, pixels, WIDTH * SCALE, HEIGHT * SCALE)
    print("placement_png: %d cells drawn to %s" % (count, args.png))


if __name__ == "__main__":
    main()
