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
    areas["crossbar"] += areas.pop("unmatched")

    # Corner pairs
    # Two banks stand in each corner, flush with the core's edges, and face one
    # channel with their pins. The constant banks stand at the middle of the
    # south and north edges. The SRAMs draw about two thirds of the supply
    # current, and next to the edges it reaches the top level's straps over the
    # shortest way.
    bank_width = banks[("x", 0)]["width"]
    bank_height = banks[("x", 0)]["height"]
    const_width = consts[0]["width"]
    const_height = consts[0]["height"]
    # The channel's rows are cut to whole sites at both macro edges, which can
    # cost a site at each end, so the channel takes two more.
    channel = snap_up(min_row + 2 * halo + 2 * site, site)
    pair_width = 2 * bank_width + channel
    north_y = core_height - bank_height
    placements = []
    for corner, members in settings["bank_corners"].items():
        east_side = corner.endswith("east")
        north_side = corner.startswith("north")
        y = north_y if north_side else 0.0
        base = core_width - pair_width if east_side else 0.0
        for slot, member in enumerate(members):
            column, pair = member[0], int(member[1])
            cell = banks[(column, pair)]
            x = snap_up(base + slot * (bank_width + channel), site) if slot else base
            if east_side and slot:
                x = core_width - bank_width
            orient = "MY" if column in settings["mirrored_columns"] else "R0"
            pins_east = orient == "MY"
            if pins_east != (slot == 0):
                sys.exit(f"plan_floorplan: bank {member} in the {corner} corner would turn its pins away "
                         f"from the channel")
            placements.append((cell, x, y, orient, corner))
    const_x = snap_down((core_width - const_width) / 2, site)
    for cell, edge in zip(consts, ("south", "north")):
        y = core_height - const_height if edge == "north" else 0.0
        placements.append((cell, const_x, y, "MY", edge))

    middle_width = core_width - 2 * pair_width
    middle_height = core_height - 2 * bank_height
    if middle_width < 2 * (min_row + 2 * halo) + const_width or middle_height < min_row + 2 * halo:
        sys.exit(f"plan_floorplan: the corner pairs leave {middle_width:.2f} x {middle_height:.2f} um "
                 f"between them in a core of {core_width:.2f} x {core_height:.2f} um")

    macros = []
    for cell, x, y, orient, place in placements:
        die_x = round(margin + x, 3)
        die_y = round(snap_down(margin + y, track), 3)
        macros.append({"name": cell["name"], "master": cell["master"], "place": place, "orient": orient,
                       "x": die_x, "y": die_y, "width": cell["width"], "height": cell["height"]})

    # Regions in die coordinates, for pins and checks
    core_box = [margin, margin, round(margin + core_width, 3), round(margin + core_height, 3)]
    die_box = [0.0, 0.0, round(core_width + 2 * margin, 3), round(core_height + 2 * margin, 3)]

    def box(x0, y0, x1, y1):
        return [round(margin + x0, 3), round(margin + y0, 3), round(margin + x1, 3), round(margin + y1, 3)]

    regions = {
        "middle_band": box(0, bank_height, core_width, north_y),
        "middle_column": box(pair_width, 0, core_width - pair_width, core_height),
        "south_west": box(0, 0, pair_width, bank_height),
        "north_west": box(0, north_y, pair_width, core_height),
        "south_east": box(core_width - pair_width, 0, core_width, bank_height),
        "north_east": box(core_width - pair_width, north_y, core_width, core_height),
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
        f"corner pair       {pair_width:10.3f} wide, channel {channel:.3f}, banks {bank_height:.3f} high",
        f"middle band       {bank_height:10.3f} to {north_y:.3f} ({middle_height:.3f} high)",
        f"middle column     {pair_width:10.3f} to {core_width - pair_width:.3f} ({middle_width:.3f} wide)",
    ]
    for macro in macros:
        lines.append(f"{macro['name']:28s} {macro['place']:10s} die ({macro['x']:.3f}, {macro['y']:.3f}) {macro['orient']}")
    lines += [
        f"macro halo        {halo:10.3f}, least row beside a macro {min_row}",
        "group areas (um2): " + ", ".join(f"{group} {area:.0f}" for group, area in areas.items()),
    ]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
