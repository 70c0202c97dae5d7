#!/usr/bin/env python3
"""No shape above M7 in a GDS"""

import sys
from pathlib import Path

import klayout.db as db

# ASAP7 GDS layers above M7
ABOVE_TOP = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 96: "Pad"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_gds_layers.py FILE.gds")
    path = Path(sys.argv[1])
    print(f"check_gds_layers: reading {path}")
    if not path.is_file():
        print(f"check_gds_layers: FAIL {path} does not exist")
        sys.exit(1)
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if not tops:
        print("check_gds_layers: FAIL the file has no top cell")
        sys.exit(1)

    # Count shapes through the whole hierarchy
    found = 0
    for top in tops:
        print(f"check_gds_layers: top cell {top.name}, {layout.layers()} layers")
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in ABOVE_TOP:
                continue
            count = 0
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
            if count:
                print(f"check_gds_layers: FAIL {count} shapes on {ABOVE_TOP[info.layer]} ({info.layer}/{info.datatype})")
                found += count
    if found:
        sys.exit(1)
    print("check_gds_layers: passed, nothing above M7")


if __name__ == "__main__":
    main()
