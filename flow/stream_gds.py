#!/usr/bin/env python3
"""Stream the final DEF to GDS with the cells' layouts merged in."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the seven-layer layer map.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the seven-layer .lyt")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for cell sizes and pins")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' GDS files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the DEF with the technology's layer map and every LEF
    # The LEFs give each cell its size, so that flipped rows are placed
    # about the right origin.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = list(config.lef_files) + arguments.lef
    config.read_lef_with_def = False
    layout = db.Layout()
    print(f"stream_gds: reading {arguments.def_file}")
    layout.read(arguments.def_file, options)

    # Replace the LEF abstracts with the cells' layouts
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in arguments.gds:
        print(f"stream_gds: merging {gds}")
        layout.read(gds, merge)

    # Keep only the design and what it places
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {arguments.top} in {arguments.def_file}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Report the cells that stay empty, which must be the macros alone
    used = set(top.called_cells())
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).bbox().empty())
    print(f"stream_gds: cells without layout: {', '.join(empty) or 'none'}")
    layout.write(arguments.out)
    print(f"stream_gds: wrote {arguments.out}")


if __name__ == "__main__":
    main()
