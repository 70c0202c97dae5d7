#!/usr/bin/env python3
"""Floorplan of isu_slice"""

import argparse
import fnmatch
import json
import math
import re
import sys
from collections import deque


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def read_cells(path):
    cells = []
    with open(path) as handle:
        for line in handle:
            name, master, is_block, width, height, is_register, outputs, inputs = line.rstrip("\n").split("\t")
            cells.append({
                "name": name.replace("\\", ""),
                "master": master,
                "block": is_block == "1",
                "width": float(width),
                "height": float(height),
                "register": is_register == "1",
                "outputs": [int(net) for net in outputs.split(",") if net],
                "inputs": [int(net) for net in inputs.split(",") if net],
            })
    return cells


# Give each standard cell the group of the register that it feeds
def group_areas(cells, groups):
    driver = {}
    for index, cell in enumerate(cells):
        for net in cell["outputs"]:
            driver[net] = index
    owner = {}
    queue = deque()
    for index, cell in enumerate(cells):
        if cell["block"] or not cell["register"]:
            continue
        for group, patterns in groups.items():
            if any(fnmatch.fnmatchcase(cell["name"], pattern) for pattern in patterns):
                owner[index] = group
                queue.append(index)
                break
    while queue:
        index = queue.popleft()
        for net in cells[index]["inputs"]:
            source = driver.get(net)
            if source is None or source in owner or cells[source]["register"] or cells[source]["block"]:
                continue
            owner[source] = owner[index]
            queue.append(source)
    areas = {group: 0.0 for group in groups}
    areas["unmatched"] = 0.0
    for index, cell in enumerate(cells):
        if cell["block"]:
            continue
        areas[owner.get(index, "unmatched")] += cell["width"] * cell["height"]
    return areas


def find_macros(cells, settings):
    bank_pattern = re.compile(settings["bank_pattern"])
    const_pattern = re.compile(settings["const_pattern"])
    banks = {}
    consts = []
    for cell in cells:
        if not cell["block"] or cell["master"] not in settings["macro_masters"]:
            continue
        bank = bank_pattern.search(cell["name"])
        if bank:
            banks[(bank.group(1), int(bank.group(2)))] = cell
        elif const_pattern.search(cell["name"]):
            consts.append(cell)
        else:
            sys.exit(f"plan_floorplan: macro {cell['name']} matches no bank or constant pattern")
    expected = [(column, pair) for column in settings["bank_columns"] for pair in (0, 1)]
    missing = [f"{column}{pair}" for column, pair in expected if (column, pair) not in banks]
    if missing or len(consts) != 2:
        sys.exit(f"plan_floorplan: found banks {sorted(banks)} and {len(consts)} constant banks; "
                 f"missing {missing}")
    consts.sort(key=lambda cell: cell["name"])
    return banks, consts


def main():
    parser = argparse.ArgumentParser(description="Plan the outline, macros and regions of isu_slice.")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(arguments.settings) as handle:
        settings = json.load(handle)
    cells = read_cells(arguments.cells)
    site = settings["site_width"]
    row = settings["row_height"]
    track = settings["macro_track_step"]
    halo = settings["macro_halo"]
    gap = settings["macro_gap"]
    min_row = settings["min_row_width"]
    density = settings["placeable_density"]
    margin = settings["core_margin"]

    # Cell and macro area
    banks, consts = find_macros(cells, settings)
    macro_area = sum(cell["width"] * cell["height"] for cell in cells if cell["block"])
    netlist_cell_area = sum(cell["width"] * cell["height"] for cell in cells if not cell["block"])
    cell_area = settings["core_cell_area"] or netlist_cell_area * settings["placed_area_factor"]
    print(f"plan_floorplan: {len(cells)} instances, cell area {netlist_cell_area:.1f} um2 in the netlist, "
          f"{cell_area:.1f} um2 used for sizing, macro area {macro_area:.1f} um2")

    # Core from utilization and aspect ratio
    core_area = (cell_area + macro_area) / (settings["core_utilization"] / 100.0)
    core_height = snap_up(math.sqrt(core_area * settings["core_aspect_ratio"]), row)
    core_width = snap_up(core_area / core_height, site)

    # Logic groups
    areas = group_areas(cells, settings["logic_groups"])
    scale = cell_area / netlist_cell_area if netlist_cell_area else 1.0
    areas = {group: area * scale for group, area in areas.items()}
    areas["east"] += areas.pop("unmatched")

    # Column heights: constant banks under x and y, quarter pair 1 above them, pair 0 on top
    bank_width = banks[("x", 0)]["width"]
    bank_height = banks[("x", 0)]["height"]
    const_height = consts[0]["height"]
    bank_bottom = snap_up(const_height + gap, track)
    pair0_bottom = snap_up(bank_bottom + bank_height + gap, track)
    field_top = pair0_bottom + bank_height
    if field_top + min_row + halo > core_height:
        sys.exit(f"plan_floorplan: columns of {field_top:.2f} um leave no north strip in a core "
                 f"{core_height:.2f} um high")

    # Strip and channel widths
    west_width = snap_up(max(areas["west"] / (density * core_height), min_row + halo), site)
    channel_xy = snap_up(max(areas["channel_xy"] / (density * field_top), min_row + 2 * halo), site)
    channel_zw = snap_up(max(areas["channel_zw"] / (density * field_top), min_row + 2 * halo), site)
    column_x = {}
    column_x["x"] = west_width
    column_x["y"] = snap_up(column_x["x"] + bank_width + channel_xy, site)
    column_x["z"] = snap_up(column_x["y"] + bank_width + gap, site)
    column_x["w"] = snap_up(column_x["z"] + bank_width + channel_zw, site)
    field_end = column_x["w"] + bank_width
    east_width = core_width - field_end
    north_height = core_height - field_top

    warnings = []
    if east_width < min_row + halo:
        sys.exit(f"plan_floorplan: the bank field ends at {field_end:.2f} um in a core {core_width:.2f} um wide")
    east_need = areas["east"] / (density * core_height)
    if east_width < east_need:
        warnings.append(f"east region {east_width:.2f} um is narrower than its logic needs ({east_need:.2f} um)")
    north_need = areas["north"] / (density * field_end)
    if north_height < north_need:
        warnings.append(f"north strip {north_height:.2f} um is lower than its logic needs ({north_need:.2f} um)")

    # Macro places in die coordinates
    placements = []
    for column in settings["bank_columns"]:
        orient = "MY" if column in settings["mirrored_columns"] else "R0"
        for pair in (0, 1):
            cell = banks[(column, pair)]
            y = pair0_bottom if pair == 0 else bank_bottom
            placements.append((cell, column_x[column], y, orient, column))
    for cell, column in zip(consts, ("x", "y")):
        orient = "MY" if column in settings["mirrored_columns"] else "R0"
        placements.append((cell, column_x[column], 0.0, orient, column))
    macros = []
    for cell, x, y, orient, column in placements:
        die_x = round(margin + x, 3)
        die_y = round(snap_down(margin + y, track), 3)
        macros.append({"name": cell["name"], "master": cell["master"], "column": column, "orient": orient,
                       "x": die_x, "y": die_y, "width": cell["width"], "height": cell["height"]})

    # Regions in die coordinates, for pins and checks
    core_box = [margin, margin, round(margin + core_width, 3), round(margin + core_height, 3)]
    die_box = [0.0, 0.0, round(core_width + 2 * margin, 3), round(core_height + 2 * margin, 3)]

    def box(x0, y0, x1, y1):
        return [round(margin + x0, 3), round(margin + y0, 3), round(margin + x1, 3), round(margin + y1, 3)]

    regions = {
        "west": box(0, 0, west_width, core_height),
        "channel_xy": box(column_x["x"] + bank_width, 0, column_x["y"], field_top),
        "channel_zw": box(column_x["z"] + bank_width, 0, column_x["w"], field_top),
        "north": box(0, field_top, field_end, core_height),
        "east": box(field_end, 0, core_width, core_height),
        "bank_field": box(column_x["x"], 0, field_end, field_top),
        "pair_0": box(0, pair0_bottom, field_end, field_top),
        "pair_1": box(0, bank_bottom, field_end, bank_bottom + bank_height),
        "const": box(0, 0, field_end, const_height),
    }
    plan = {
        "die": die_box, "core": core_box, "halo": halo, "min_row_width": min_row,
        "macros": macros, "regions": regions,
        "cell_area": cell_area, "netlist_cell_area": netlist_cell_area, "macro_area": macro_area,
        "group_areas": areas,
    }
    with open(arguments.json, "w") as handle:
        json.dump(plan, handle, indent=1)

    # Tcl for the floorplan stage
    with open(arguments.tcl, "w") as handle:
        handle.write("# Floorplan plan\n\n")
        handle.write(f"initialize_floorplan -site {settings['site']} -die_area {{{' '.join(map(str, die_box))}}} "
                     f"-core_area {{{' '.join(map(str, core_box))}}}\n\n")
        for macro in macros:
            handle.write(f"place_macro -macro_name {{{macro['name']}}} -location {{{macro['x']} {macro['y']}}} "
                         f"-orientation {macro['orient']} -exact\n")

    # Derived numbers
    lines = [
        "Floorplan plan (um, core coordinates unless noted)",
        f"cell area         {cell_area:10.1f} um2 (netlist {netlist_cell_area:.1f})",
        f"macro area        {macro_area:10.1f} um2",
        f"core              {core_width:10.3f} x {core_height:.3f}, aspect {core_height / core_width:.2f}, "
        f"utilization {100 * (cell_area + macro_area) / (core_width * core_height):.1f} %",
        f"die               {die_box[2]:10.3f} x {die_box[3]:.3f} (core margin {margin})",
        f"west strip        {west_width:10.3f} wide",
    ]
    for column in settings["bank_columns"]:
        orient = "MY" if column in settings["mirrored_columns"] else "R0"
        lines.append(f"column {column}          {column_x[column]:10.3f} to {column_x[column] + bank_width:.3f}, {orient}")
    lines += [
        f"channel x-y       {column_x['y'] - column_x['x'] - bank_width:10.3f} wide",
        f"channel z-w       {column_x['w'] - column_x['z'] - bank_width:10.3f} wide",
        f"bank field end    {field_end:10.3f}",
        f"east region       {east_width:10.3f} wide",
        f"constant banks    {0:10.3f} to {const_height:.3f}",
        f"quarter pair 1    {bank_bottom:10.3f} to {bank_bottom + bank_height:.3f}",
        f"quarter pair 0    {pair0_bottom:10.3f} to {field_top:.3f}",
        f"north strip       {north_height:10.3f} high",
        f"macro halo        {halo:10.3f}, least row beside a macro {min_row}",
        "group areas (um2): " + ", ".join(f"{group} {area:.0f}" for group, area in areas.items()),
    ]
    lines += [f"warning: {warning}" for warning in warnings]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
