#!/usr/bin/env python3
"""Overview picture of isu_slice"""

import argparse
import fnmatch
import re
import struct
import sys
import time
import zlib
from collections import deque

import numpy as np
import klayout.db as db

# Units, in legend order
UNIT_COLOURS = {
    "intake": ("INTAKE, FETCH, BANK CTRL", (0.93, 0.55, 0.16)),
    "collectors": ("COLLECTORS", (0.30, 0.64, 0.29)),
    "crossbar": ("CROSSBAR, FORWARD, ISSUE", (0.25, 0.49, 0.76)),
    "ahb": ("AHB SLAVE, RESET", (0.64, 0.38, 0.70)),
    "buffer": ("CLOCK AND REPAIR BUFFERS", (0.72, 0.72, 0.72)),
}

# Other shapes
SRAM_COLOUR = (0.22, 0.25, 0.30)
STRAP_COLOURS = {"M7": (0.55, 0.10, 0.10), "M6": (0.15, 0.15, 0.15)}
STRAP_ALPHA = 0.3
DIE_COLOUR = (0.96, 0.96, 0.95)
TEXT_COLOUR = (0.10, 0.10, 0.10)

# Clock tree and repair cells, by the names the flow gives them
BUFFER_PREFIXES = ("clkbuf", "sram_clock_buffer", "hold", "rebuffer", "load_slew", "wire")
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP")
STRAP_LAYERS = ("M6", "M7")
MIN_STRAP_LENGTH = 10.0


def tcl_value(text, name):
    match = re.search(rf"^set {name} ", text, re.MULTILINE)
    if not match:
        sys.exit(f"draw_overview: no {name} in the settings")
    rest = text[match.end():]
    if not rest.startswith("{"):
        return rest.split()[0]
    depth = 0
    for index, char in enumerate(rest):
        depth += {"{": 1, "}": -1}.get(char, 0)
        if depth == 0:
            return rest[1:index]


def tcl_groups(value):
    return {name: patterns.split() for name, patterns in re.findall(r"(\S+)\s+\{([^}]*)\}", value)}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "outputs": set(), "inputs": set(), "clocks": set()}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    if words[1] == "OUTPUT":
                        master["outputs"].add(pin)
                    elif words[1] == "INPUT":
                        master["inputs"].add(pin)
                elif words[0] == "USE" and words[1] == "CLOCK" and pin:
                    master["clocks"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path, masters):
    units = 1000.0
    die = None
    cells = {}
    straps = []
    nets = []
    section = None
    entry = []
    connections = None
    in_header = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue

            # Follow the sections
            if section is None:
                words = stripped.split()
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[index]) / units for index in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    print(f"draw_overview: reading {section.lower()}", flush=True)
                continue
            if stripped.startswith("END "):
                section = None
                continue

            # Keep the placed cells
            if section == "COMPONENTS":
                entry.append(stripped)
                if not stripped.endswith(";"):
                    continue
                words = " ".join(entry).split()
                entry = []
                master = masters.get(words[2])
                if master is None or master["class"] in SKIPPED_CLASSES:
                    continue
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        place = words.index(status)
                        break
                else:
                    continue
                width, height = master["size"]
                if words[place + 5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(words[place + 2]) / units
                y = int(words[place + 3]) / units
                cells[words[1]] = [words[2], x, y, x + width, y + height]

            # Keep the long M6 and M7 stripes
            elif section == "SPECIALNETS":
                match = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                  stripped)
                if not match or match.group(1) not in STRAP_LAYERS or match.group(2) == "0":
                    continue
                layer, width, x0, y0, x1, y1 = match.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                half = int(width) / 2
                box = [min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half]
                box = [value / units for value in box]
                if max(box[2] - box[0], box[3] - box[1]) >= MIN_STRAP_LENGTH:
                    straps.append((layer, box))

            # Collect the net connections and skip the routing
            elif section == "NETS":
                if stripped.startswith("- "):
                    connections = []
                    nets.append(connections)
                    in_header = True
                elif not in_header or not stripped.startswith("("):
                    in_header = False
                    continue
                head = stripped.split(" +", 1)[0]
                connections.extend(re.findall(r"\( (\S+) (\S+) \)", head))
                if " +" in stripped or stripped.endswith(";"):
                    in_header = False
    if die is None:
        sys.exit(f"draw_overview: no DIEAREA in {path}")
    return die, cells, straps, nets


# Give each cell the unit of the register that it feeds, and logic that feeds
# no register (SRAM inputs, output ports) the unit of the register that drives it
def find_units(cells, masters, nets, groups):
    fanin = {}
    fanout = {}
    for connections in nets:
        sources = []
        sinks = []
        for instance, pin in connections:
            cell = cells.get(instance)
            if cell is None:
                continue
            master = masters[cell[0]]
            if pin in master["outputs"]:
                sources.append(instance)
            elif pin in master["inputs"] and pin not in master["clocks"]:
                sinks.append(instance)
        for sink in sinks:
            fanin.setdefault(sink, []).extend(sources)
        for source in sources:
            fanout.setdefault(source, []).extend(sinks)

    registers = {}
    for name, cell in cells.items():
        if not masters[cell[0]]["clocks"]:
            continue
        plain = name.replace("\\", "")
        for group, patterns in groups.items():
            if any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns):
                registers[name] = group
                break

    owner = dict(registers)
    for links in (fanin, fanout):
        queue = deque(owner)
        while queue:
            name = queue.popleft()
            for other in links.get(name, ()):
                if other in owner or masters[cells[other][0]]["clocks"]:
                    continue
                owner[other] = owner[name]
                queue.append(other)
    return owner


def sram_label(name, bank_pattern, const_pattern):
    plain = name.replace("\\", "")
    bank = re.search(bank_pattern, plain)
    if bank:
        return bank.group(1) + bank.group(2)
    if re.search(const_pattern, plain):
        return "c"
    return "?"


class Canvas:
    def __init__(self, width, height, supersample):
        self.scale = supersample
        self.pixels = np.ones((height * supersample, width * supersample, 3), np.float32)

    def box(self, x0, y0, x1, y1, colour, alpha=1.0):
        scale = self.scale
        column0 = int(round(x0 * scale))
        column1 = max(int(round(x1 * scale)), column0 + 1)
        row0 = int(round(y0 * scale))
        row1 = max(int(round(y1 * scale)), row0 + 1)
        area = self.pixels[row0:row1, column0:column1]
        area *= 1.0 - alpha
        area += np.asarray(colour, np.float32) * alpha

    def reduce(self):
        scale = self.scale
        height = self.pixels.shape[0] // scale
        width = self.pixels.shape[1] // scale
        return self.pixels.reshape(height, scale, width, scale, 3).mean(axis=(1, 3))


# Render text in the klayout font as exact pixel coverage
def text_mask(string, height, weight):
    steps = 64
    generator = db.TextGenerator.default_generator()
    font_height = generator.height() * generator.dbu()
    region = generator.text(string, font_height / (height * steps), 1, False, weight * font_height)
    bounds = region.bbox()
    columns = bounds.width() // steps + 2
    rows = bounds.height() // steps + 2
    origin = db.Point(bounds.left - steps // 2, bounds.bottom - steps // 2)
    coverage = np.array(region.rasterize(origin, db.Vector(steps, steps), columns, rows), np.float32)
    return np.clip(coverage[::-1] / (steps * steps), 0.0, 1.0)


def paint_text(image, string, x, y, height, colour, weight=0.0, anchor="left"):
    mask = text_mask(string, height, weight)
    rows, columns = mask.shape
    left = int(round(x - columns / 2)) if anchor == "centre" else int(round(x))
    top = int(round(y - rows / 2))
    area = image[top:top + rows, left:left + columns]
    mask = mask[:area.shape[0], :area.shape[1], None]
    area[:] = area * (1.0 - mask) + np.asarray(colour, np.float32) * mask


# The kit's Python has numpy and klayout but no image library, so the PNG is
# written here.
def write_png(path, image):
    pixels = (np.clip(image, 0.0, 1.0) * 255.0 + 0.5).astype(np.uint8)
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw(layout, width, supersample, path):
    die, cells, units, srams, straps = layout
    zoom = width / 460.0
    margin = 8 * zoom
    scale = (width - 2 * margin) / (die[2] - die[0])
    die_height = (die[3] - die[1]) * scale
    legend_row = 17 * zoom
    legend_rows = 4
    height = int(round(margin + die_height + 10 * zoom + legend_rows * legend_row + margin))
    canvas = Canvas(width, height, supersample)

    def to_pixels(box):
        return (margin + (box[0] - die[0]) * scale, margin + (die[3] - box[3]) * scale,
                margin + (box[2] - die[0]) * scale, margin + (die[3] - box[1]) * scale)

    # Draw the die, then the buffers under the unit colours
    canvas.box(*to_pixels(die), DIE_COLOUR)
    for buffers in (True, False):
        for name, cell in cells.items():
            if (units[name] == "buffer") == buffers:
                canvas.box(*to_pixels(cell[1:]), UNIT_COLOURS[units[name]][1])

    # Draw the SRAMs
    for label, box in srams:
        canvas.box(*to_pixels(box), SRAM_COLOUR)

    # Lay the supply straps over the cells and SRAMs
    for layer, box in straps:
        x0, y0, x1, y1 = to_pixels(box)
        thinnest = 0.6 * zoom
        if x1 - x0 < thinnest:
            x0, x1 = (x0 + x1 - thinnest) / 2, (x0 + x1 + thinnest) / 2
        if y1 - y0 < thinnest:
            y0, y1 = (y0 + y1 - thinnest) / 2, (y0 + y1 + thinnest) / 2
        canvas.box(x0, y0, x1, y1, STRAP_COLOURS[layer], STRAP_ALPHA)

    # Outline the die
    x0, y0, x1, y1 = to_pixels(die)
    line = max(1.0, zoom)
    for edge in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1), (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
        canvas.box(*edge, TEXT_COLOUR)
    image = canvas.reduce()

    # Label the SRAMs
    for label, box in srams:
        x0, y0, x1, y1 = to_pixels(box)
        paint_text(image, label, (x0 + x1) / 2, (y0 + y1) / 2, 11 * zoom, (1.0, 1.0, 1.0), 0.02, "centre")

    # Add the legend
    entries = [(text, colour, "box") for text, colour in UNIT_COLOURS.values()]
    entries.append(("SRAM (C: CONSTANTS)", SRAM_COLOUR, "box"))
    entries.append(("M7 STRAPS", STRAP_COLOURS["M7"], "vertical"))
    entries.append(("M6 STRAPS", STRAP_COLOURS["M6"], "horizontal"))
    top = margin + die_height + 10 * zoom
    swatch = 10 * zoom
    for index, (text, colour, kind) in enumerate(entries):
        left = margin + (index // legend_rows) * (width - 2 * margin) / 2
        middle = top + (index % legend_rows + 0.5) * legend_row
        box = [int(round(value)) for value in (left, middle - swatch / 2, left + swatch, middle + swatch / 2)]
        if kind == "box":
            image[box[1]:box[3], box[0]:box[2]] = colour
        else:
            image[box[1]:box[3], box[0]:box[2]] = DIE_COLOUR
            for step in (0.2, 0.5, 0.8):
                if kind == "vertical":
                    position = int(box[0] + step * swatch)
                    image[box[1]:box[3], position:position + max(1, int(zoom))] = colour
                else:
                    position = int(box[1] + step * swatch)
                    image[position:position + max(1, int(zoom)), box[0]:box[2]] = colour
        paint_text(image, text, left + swatch + 6 * zoom, middle, 9 * zoom, TEXT_COLOUR, 0.01)

    write_png(path, image)
    print(f"draw_overview: wrote {path} ({image.shape[1]} x {image.shape[0]})", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Draw the SRAMs, units and supply straps of the routed block.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl, for the logic groups and bank names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--small", required=True)
    parser.add_argument("--width", type=int, default=1380)
    parser.add_argument("--small-width", type=int, default=460)
    arguments = parser.parse_args()
    start = time.time()

    # Read the settings and cell library
    with open(arguments.settings) as handle:
        settings = handle.read()
    groups = tcl_groups(tcl_value(settings, "LOGIC_GROUPS"))
    bank_pattern = tcl_value(settings, "BANK_PATTERN")
    const_pattern = tcl_value(settings, "CONST_PATTERN")
    masters = read_lef(arguments.lef)

    # Read the layout
    print(f"draw_overview: reading {arguments.def_file}", flush=True)
    die, cells, straps, nets = read_def(arguments.def_file, masters)
    blocks = [name for name, cell in cells.items() if masters[cell[0]]["class"] == "BLOCK"]
    srams = [(sram_label(name, bank_pattern, const_pattern), cells.pop(name)[1:]) for name in blocks]

    # Sort the cells into units
    # Logic outside every register's cone counts with the crossbar, as in the floorplan.
    owner = find_units(cells, masters, nets, groups)
    units = {}
    for name in cells:
        if name.startswith(BUFFER_PREFIXES):
            units[name] = "buffer"
        else:
            units[name] = owner.get(name, "crossbar")
    counts = [f"{sum(1 for value in units.values() if value == unit)} {unit}" for unit in UNIT_COLOURS]
    print(f"draw_overview: cells by unit: {', '.join(counts)}")
    counts = [f"{sum(1 for strap in straps if strap[0] == layer)} {layer}" for layer in STRAP_LAYERS]
    print(f"draw_overview: {len(srams)} SRAMs, straps {', '.join(counts)}")

    # Draw both pictures, the small one with finer sampling
    layout = (die, cells, units, srams, straps)
    draw(layout, arguments.width, 2, arguments.out)
    draw(layout, arguments.small_width, 4, arguments.small)
    print(f"draw_overview: done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
