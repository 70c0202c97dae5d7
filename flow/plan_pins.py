#!/usr/bin/env python3
"""Pin plan of isu_slice"""

import argparse
import json
import math
import re
import sys

SLOTS = ("x", "y", "z", "w", "t")
BUNDLE_WORDS = ("x", "y", "z", "w", "t", "lit0", "lit1")


def bits(name, low, count):
    return [f"{name}[{index}]" for index in range(low, low + count)]


def bus(ports, name):
    indexes = sorted(int(match.group(1)) for port in ports
                     for match in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", port)] if match)
    return [f"{name}[{index}]" for index in indexes] if indexes else ([name] if name in ports else [])


# Groups of pins on each edge, in order (north to south, or west to east)
def west_groups(ports):
    bundle = bus(ports, "bundle_valid") + bus(ports, "bundle_ready") + bus(ports, "bundle_wave")
    for word in range(len(BUNDLE_WORDS)):
        bundle += bits("bundle_data", 64 * word, 64)
    fetch = []
    for name in ("fetch_valid", "fetch_ready", "fetch_wave", "fetch_reg", "fetch_half", "fetch_qpair", "fetch_data"):
        fetch += bus(ports, name)
    const = []
    for name in ("const_valid", "const_ready", "const_addr", "const_data"):
        const += bus(ports, name)
    return [("bundle", bundle, "pair_0"), ("fetch", fetch, "pair_1"), ("const", const, "const")]


def east_groups(ports):
    groups = []
    for lane in (0, 1):
        pins = []
        for slot in range(len(SLOTS)):
            index = 5 * lane + slot
            pins += bits("alu_opcode", 8 * index, 8)
            for source in range(3):
                pins += bits("alu_operand", 32 * (15 * lane + 3 * slot + source), 32)
            pins += bits("res_data", 32 * index, 32)
        groups.append((f"lane{lane}", pins, f"lane{lane}"))
    middle = []
    for name in ("alu_valid", "alu_wave", "alu_quarter", "alu_illegal"):
        middle += bus(ports, name)
    return [groups[0], ("status", middle, "middle"), groups[1]]


def north_groups(ports):
    ahb = []
    for name in ("hclk", "hresetn", "hsel", "hwrite", "hready", "htrans", "hsize", "haddr", "hwdata",
                 "hreadyout", "hresp", "hrdata"):
        ahb += bus(ports, name)
    core = bus(ports, "clk") + bus(ports, "rst_n")
    test = []
    for name in ("scan_en", "test_mode", "scan_in", "scan_out"):
        test += bus(ports, name)
    return [("ahb", ahb, "ahb"), ("core", core, "core"), ("test", test, "test")]


def on_track(value, offset, pitch):
    return round(offset + round((value - offset) / pitch) * pitch, 3)


# Free stretches of one edge, outside the macros that stand against it
def free_spans(low, high, blocked, clearance):
    spans = []
    start = low
    for first, last in sorted(blocked):
        if first - clearance > start:
            spans.append((start, first - clearance))
        start = max(start, last + clearance)
    if high > start:
        spans.append((start, high))
    return spans


def tracks(spans, offset, pitch, step):
    every = max(1, round(step / pitch))
    places = []
    for low, high in spans:
        first = math.ceil(round((low - offset) / pitch, 6))
        last = math.floor(round((high - offset) / pitch, 6))
        places += [round(offset + index * pitch, 3) for index in range(first, last + 1, every)]
    return places


# M6 straps of both nets, as (centre, width), from the grid's settings
def m6_straps(settings, core):
    first_rail = core[1] + settings["row_height"]
    pitch = settings["m6_strap_pitch"]
    vdd = first_rail + round((settings["m6_first_vdd"] - first_rail) / pitch) * pitch
    straps = []
    for start in (vdd, vdd + settings["m6_vss_offset"]):
        y = start
        while y + settings["m6_strap_width"] / 2 < core[3]:
            straps.append(round(y, 3))
            y += pitch
    return sorted(straps)


def main():
    parser = argparse.ArgumentParser(description="Place the pins of isu_slice by group.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    with open(arguments.plan) as handle:
        plan = json.load(handle)
    with open(arguments.settings) as handle:
        settings = json.load(handle)
    with open(arguments.ports) as handle:
        ports = [line.split("\t")[0] for line in handle if line.strip()]
    die = plan["die"]
    core = plan["core"]
    clearance = plan["halo"] + settings["pin_macro_clearance"]
    tolerance = 0.01

    # Macros against each edge
    against = {"west": [], "east": [], "north": []}
    for macro in plan["macros"]:
        x0, y0 = macro["x"], macro["y"]
        x1, y1 = x0 + macro["width"], y0 + macro["height"]
        if x0 <= core[0] + tolerance:
            against["west"].append((y0, y1))
        if x1 >= core[2] - tolerance:
            against["east"].append((y0, y1))
        if y1 >= core[3] - 0.05:
            against["north"].append((x0, x1))

    # Pin places on each edge, sorted north to south or west to east
    straps = m6_straps(settings, core)
    strap_keepout = (settings["m6_strap_width"] + settings["m6_pin_width"]) / 2 + settings["pin_strap_clearance"]
    slots = {}
    for edge in ("west", "east"):
        spans = free_spans(core[1], core[3], against[edge], clearance)
        places = []
        for layer, step in settings["pin_steps"][edge].items():
            offset, pitch = settings["side_tracks"][layer]
            over = layer in settings["pin_over_macros"].get(edge, [])
            for y in tracks([(core[1], core[3])] if over else spans, offset, pitch, step):
                if layer == "M6" and any(abs(y - strap) < strap_keepout for strap in straps):
                    continue
                places.append((y, layer))
        places.sort(reverse=True)
        unique = []
        for y, layer in places:
            if not unique or unique[-1][0] - y > 0.02:
                unique.append((y, layer))
        slots[edge] = unique
    spans = free_spans(core[0], core[2], against["north"], clearance)
    north_layer = settings["pin_layer_top"]
    offset, pitch = settings["top_tracks"][north_layer]
    slots["north"] = [(x, north_layer) for x in tracks(spans, offset, pitch, settings["pin_step_top"])]

    groups = {"west": west_groups(ports), "east": east_groups(ports), "north": north_groups(ports)}

    # Spread each edge's pins evenly over its places, in order
    placed = set()
    commands = []
    for edge, edge_groups in groups.items():
        pins = [pin for _, group_pins, _ in edge_groups for pin in group_pins]
        places = slots[edge]
        if len(pins) > len(places):
            sys.exit(f"plan_pins: the {edge} edge has {len(places)} places for {len(pins)} pins")
        used = {}
        for index, pin in enumerate(pins):
            position, layer = places[index * len(places) // len(pins)]
            used[layer] = used.get(layer, 0) + 1
            if edge == "north":
                commands.append((pin, layer, position, die[3]))
            else:
                commands.append((pin, layer, die[0] if edge == "west" else die[2], position))
        print(f"plan_pins: {edge}: {len(pins)} pins on {len(places)} places ("
              + ", ".join(f"{layer} {count}" for layer, count in sorted(used.items())) + "), "
              + ", ".join(f"{name} {len(group_pins)}" for name, group_pins, _ in edge_groups))
        placed.update(pins)

    unknown = sorted(placed - set(ports))
    left = sorted(set(ports) - placed)
    if unknown or left:
        sys.exit(f"plan_pins: pins named by the plan but not in the design: {unknown[:8]}; "
                 f"ports without a place: {left[:8]}")

    with open(arguments.tcl, "w") as handle:
        handle.write("# Pin plan\n\n")
        for pin, layer, x, y in commands:
            handle.write(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{x} {y}}} "
                         f"-force_to_die_boundary\n")
    print(f"plan_pins: {len(commands)} pins written")


if __name__ == "__main__":
    main()
