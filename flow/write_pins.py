#!/usr/bin/env python3
"""Pin list of the routed block"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGE_ORDER = ("north", "east", "south", "west")
SUPPLIES = ("VDD", "VSS")


# Read the die and the PINS section, and stop there: the wires follow
def read_def_pins(path):
    units = die = None
    entries = []
    entry = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("PINS "):
                entry = ""
            elif line.startswith("END PINS"):
                break
            elif entry is not None:
                entry += line
                if line.rstrip().endswith(";"):
                    entries.append(entry)
                    entry = ""
    if units is None or die is None or not entries:
        sys.exit(f"write_pins: no units, die or pins in {path}")
    return units, die, entries


# Each pin shape in um, taken to the die from its port's place
def pin_shapes(entry, units):
    name = re.match(r"\s*-\s+(\S+)", entry).group(1)
    shapes = []
    for port in re.split(r"\+\s+PORT\b", entry)[1:] or [entry]:
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        if not place:
            sys.exit(f"write_pins: pin {name} is not placed")
        if place.group(3) != "N":
            sys.exit(f"write_pins: pin {name} is placed {place.group(3)}, and only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            shapes.append((layer, (x + int(x0)) / units, (y + int(y0)) / units,
                           (x + int(x1)) / units, (y + int(y1)) / units))
    return name, shapes


def edges_of(box, die):
    _, x0, y0, x1, y1 = box
    touched = []
    if abs(y1 - die[3]) < 1e-6:
        touched.append("north")
    if abs(x1 - die[2]) < 1e-6:
        touched.append("east")
    if abs(y0 - die[1]) < 1e-6:
        touched.append("south")
    if abs(x0 - die[0]) < 1e-6:
        touched.append("west")
    return touched


# Clockwise from the north-west corner
def edge_position(edge, x, y):
    return {"north": x, "east": -y, "south": -x, "west": y}[edge]


def read_lef_pins(path):
    shapes = defaultdict(list)
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        layer = None
        for line in match.group(2).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                shapes[match.group(1)].append((layer, *(float(value) for value in found.groups())))
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Write the pin list of the routed block from its DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", help="abstract LEF whose pins must cover every listed pin")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    print(f"write_pins: reading {arguments.def_file}")
    units, die, entries = read_def_pins(arguments.def_file)
    signals = []
    supplies = []
    for entry in entries:
        name, shapes = pin_shapes(entry, units)
        rows = []
        for box in shapes:
            touched = edges_of(box, die)
            # Leave out a strap that spans the die: its ends are shapes of their own
            if len(touched) != 1:
                continue
            layer, x0, y0, x1, y1 = box
            rows.append((name, touched[0], layer, (x0 + x1) / 2, (y0 + y1) / 2))

        # List an edge strap, a shape that spans the die from south to north
        # with no end shapes of its own, on the west or east edge beside it
        if name in SUPPLIES:
            ends = {(round(box[1], 3), round(box[3], 3)) for box in shapes if len(edges_of(box, die)) == 1}
            for box in shapes:
                layer, x0, y0, x1, y1 = box
                if {"north", "south"} <= set(edges_of(box, die)) and (round(x0, 3), round(x1, 3)) not in ends:
                    edge = "west" if (x0 + x1) / 2 < (die[0] + die[2]) / 2 else "east"
                    rows.append((name, edge, layer, (x0 + x1) / 2, (y0 + y1) / 2))
        if not rows:
            sys.exit(f"write_pins: pin {name} has no shape on the die edge")
        (supplies if name in SUPPLIES else signals).extend(rows)
    signals.sort(key=lambda row: (EDGE_ORDER.index(row[1]), edge_position(row[1], row[3], row[4])))
    supplies.sort(key=lambda row: (row[0], EDGE_ORDER.index(row[1]), edge_position(row[1], row[3], row[4])))

    # Count the pins of each edge and layer
    counts = defaultdict(int)
    for name, edge, layer, _, _ in signals + supplies:
        counts[(name if name in SUPPLIES else "signal", edge, layer)] += 1
    for (kind, edge, layer), count in sorted(counts.items()):
        print(f"  {kind:6s} {edge:5s} {layer}: {count}")

    # Find every listed pin in the abstract
    if arguments.lef:
        print(f"write_pins: checking against {arguments.lef}")
        abstract = read_lef_pins(arguments.lef)
        missing = []
        for name, edge, layer, x, y in signals + supplies:
            if not any(shape[0] == layer and shape[1] - 1e-6 <= x <= shape[3] + 1e-6
                       and shape[2] - 1e-6 <= y <= shape[4] + 1e-6 for shape in abstract.get(name, [])):
                missing.append(f"{name} on {layer} at ({x}, {y})")
        if missing:
            for text in missing[:5]:
                print(f"  FAIL the LEF has no pin shape for {text}")
            sys.exit(f"write_pins: FAILED, {len(missing)} pins of the DEF are not in the LEF")
        print(f"  every listed pin is in the LEF, {len(supplies)} of them supply pins")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(f"# isu_slice pins, written by flow/write_pins.py from {Path(arguments.def_file).name}, "
                     f"with x and y in um at the centre of each pin shape\n")
        handle.write("name,edge,layer,x,y\n")
        for name, edge, layer, x, y in signals + supplies:
            handle.write(f"{name},{edge},{layer},{x:.4f},{y:.4f}\n")
    print(f"write_pins: {len(signals)} signal and {len(supplies)} supply pins written to {arguments.out}")


if __name__ == "__main__":
    main()
