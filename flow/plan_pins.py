#!/usr/bin/env python3
"""Pin plan of isu_slice"""

import argparse
import json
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


# Spread groups along an edge, each centred on its target and kept in order
def arrange(groups, targets, step, low, high, descending):
    sign = -1 if descending else 1
    if descending:
        low, high = -high, -low
    spans = []
    for name, pins, _ in groups:
        length = (len(pins) - 1) * step
        spans.append([sign * targets[name] - length / 2, length])
    gap = 4 * step
    for index, span in enumerate(spans):
        span[0] = max(span[0], low)
        if index:
            previous = spans[index - 1]
            span[0] = max(span[0], previous[0] + previous[1] + gap)
    for index in range(len(spans) - 1, -1, -1):
        limit = high if index == len(spans) - 1 else spans[index + 1][0] - gap
        spans[index][0] = min(spans[index][0], limit - spans[index][1])
    if spans[0][0] < low - 1e-6:
        return None
    places = []
    for (name, pins, _), (start, _) in zip(groups, spans):
        for offset, pin in enumerate(pins):
            position = start + offset * step
            places.append((pin, sign * position))
    return places


def on_track(value, offset, pitch):
    return round(offset + round((value - offset) / pitch) * pitch, 3)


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
    regions = plan["regions"]
    die = plan["die"]
    core = plan["core"]

    def centre_y(region):
        return (regions[region][1] + regions[region][3]) / 2

    def centre_x(region):
        return (regions[region][0] + regions[region][2]) / 2

    east = regions["east"]
    lane_split = (east[1] + east[3]) / 2
    side_step = settings["pin_step_side"]
    top_step = settings["pin_step_top"]

    edges = {
        "west": (west_groups(ports), {"bundle": centre_y("pair_0"), "fetch": centre_y("pair_1"),
                                      "const": centre_y("const")}),
        "east": (east_groups(ports), {"lane0": (lane_split + east[3]) / 2, "status": lane_split,
                                      "lane1": (east[1] + lane_split) / 2}),
        "north": (north_groups(ports), {"ahb": centre_x("north"), "core": (core[0] + core[2]) / 2,
                                        "test": centre_x("east")}),
    }

    placed = set()
    commands = []
    for edge, (groups, targets) in edges.items():
        # Close up the pins of an edge that is too short for the preferred step
        north = edge == "north"
        step = top_step if north else side_step
        pitch = settings["top_track_pitch"] if north else settings["side_track_pitch"]
        low, high = (core[0], core[2]) if north else (core[1], core[3])
        places = None
        while places is None and step >= pitch - 1e-9:
            places = arrange(groups, targets, step, low, high, descending=not north)
            if places is None:
                step = round(step - pitch, 3)
        if places is None:
            sys.exit(f"plan_pins: the pins of the {edge} edge do not fit even at the track pitch")
        if north:
            layer = settings["pin_layer_top"]
            for pin, x in places:
                commands.append((pin, layer, on_track(x, settings["top_track_offset"], settings["top_track_pitch"]),
                                 die[3]))
        else:
            layer = settings["pin_layer_side"]
            x = die[0] if edge == "west" else die[2]
            for pin, y in places:
                commands.append((pin, layer, x, on_track(y, settings["side_track_offset"],
                                                          settings["side_track_pitch"])))
        print(f"plan_pins: {edge}: step {step} um, " + ", ".join(f"{name} {len(pins)}" for name, pins, _ in groups))
        placed.update(pin for pin, _ in places)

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
