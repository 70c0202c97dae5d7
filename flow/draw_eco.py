#!/usr/bin/env python3
"""Picture of the ECO window"""

import argparse
import re
import struct
import zlib

import numpy as np

NEW_COLOUR = (200, 40, 40)
START_COLOUR = (170, 175, 185)
REGISTER_COLOUR = (60, 90, 160)
BACKGROUND = (250, 250, 248)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--registers", default="illegal_count_q")
    parser.add_argument("--scale", type=float, default=20.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    x0, y0, x1, y1 = args.area
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)
    image = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)

    # Draw every placed cell but fill and taps, new cells last
    units = 1000.0
    cells = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = pattern.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        x = int(x) / units
        y = int(y) / units
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if x + cell_width < x0 or x > x1 or y + cell_height < y0 or y > y1:
            continue
        if name.startswith(args.prefix):
            colour = NEW_COLOUR
        elif args.registers in name:
            colour = REGISTER_COLOUR
        else:
            colour = START_COLOUR
        cells.append((colour == NEW_COLOUR, x, y, cell_width, cell_height, colour))
    counts = {True: 0, False: 0}
    for new, x, y, cell_width, cell_height, colour in sorted(cells, key=lambda cell: cell[0]):
        left = max(0, int((x - x0) * args.scale))
        right = min(width, int((x + cell_width - x0) * args.scale))
        top = max(0, int((y1 - y - cell_height) * args.scale))
        bottom = min(height, int((y1 - y) * args.scale))
        if right - left > 2 and bottom - top > 2:
            image[top:bottom, left:right] = colour
            image[top + 1:bottom - 1, left + 1:right - 1] = tuple(min(255, value + 30) for value in colour)
        counts[new] += 1
    write_png(args.out, image)
    print(f"draw_eco: {counts[True]} new and {counts[False]} start cells drawn to {args.out}")


if __name__ == "__main__":
    main()
