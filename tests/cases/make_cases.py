#!/usr/bin/env python3
"""Bad cases for the layout checks"""

import argparse
import re
from pathlib import Path

import klayout.db as db


def flipped_bank(placed_def, output):
    text = Path(placed_def).read_text()
    text, count = re.subn(r"(- u_bank_x_0[./]u_ram fakeram_256x128 \+ \w+ \( -?\d+ -?\d+ \) )FN", r"\1N", text)
    if count != 1:
        raise SystemExit(f"make_cases: no mirrored bank x0 in {placed_def}")
    output.write_text(text)


# Two neighbouring opcode bits of lane 0 slot x trade places on the east edge
def swapped_east_pins(placed_def, output, first="alu_opcode[3]", second="alu_opcode[4]"):
    text = Path(placed_def).read_text()
    places = {}
    for name in (first, second):
        match = re.search(rf"^\s*- {re.escape(name)} \+ NET .*?\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \))",
                          text, re.MULTILINE | re.DOTALL)
        if not match:
            raise SystemExit(f"make_cases: no placed pin {name} in {placed_def}")
        places[name] = match
    low, high = sorted(places.values(), key=lambda match: match.start(1))
    text = (text[:low.start(1)] + high.group(1) + text[low.end(1):high.start(1)] + low.group(1)
            + text[high.end(1):])
    output.write_text(text)


# Straps every 2.16 um on M7, far over the share allowed
def dense_straps(output):
    lines = ["VERSION 5.8 ;", "DESIGN dense ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 43200 43200 ) ;",
             "TRACKS X 16 DO 675 STEP 64 LAYER M7 ;", "TRACKS Y 16 DO 675 STEP 64 LAYER M6 ;",
             "SPECIALNETS 2 ;"]
    for index, net in enumerate(("VDD", "VSS")):
        wires = []
        for x in range(1080 + 1088 * index, 43200, 2160):
            wires.append(f"NEW M7 544 + SHAPE STRIPE ( {x} 0 ) ( {x} 43200 )")
        wires[0] = "+ ROUTED" + wires[0][3:]
        lines.append(f"- {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        lines += ["  " + wire for wire in wires]
        lines.append(" ;")
    lines += ["END SPECIALNETS", "END DESIGN", ""]
    output.write_text("\n".join(lines))


# One M8 box in a subcell
def m8_shape(output):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("isu_slice")
    child = layout.create_cell("strap")
    child.shapes(layout.layer(70, 0)).insert(db.DBox(0, 0, 0.544, 10))
    child.shapes(layout.layer(80, 0)).insert(db.DBox(0, 0, 1.6, 10))
    top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(5, 5)))
    layout.write(str(output))


def main():
    parser = argparse.ArgumentParser(description="Write a bad case for each layout check.")
    parser.add_argument("--def", dest="def_file", required=True, help="a placed DEF to spoil")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    flipped_bank(arguments.def_file, arguments.out / "flipped_bank.def")
    print(f"make_cases: {arguments.out / 'flipped_bank.def'} (bank x0 in R0)")
    swapped_east_pins(arguments.def_file, arguments.out / "swapped_east_pins.def")
    print(f"make_cases: {arguments.out / 'swapped_east_pins.def'} (alu_opcode[3] and alu_opcode[4] swapped)")
    dense_straps(arguments.out / "dense_straps.def")
    print(f"make_cases: {arguments.out / 'dense_straps.def'} (M7 pairs every 2.16 um)")
    m8_shape(arguments.out / "m8_shape.gds")
    print(f"make_cases: {arguments.out / 'm8_shape.gds'} (a box on M8)")


if __name__ == "__main__":
    main()
