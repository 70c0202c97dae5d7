#!/usr/bin/env python3
"""Strap share of the M6 and M7 tracks"""

import argparse
import re
import sys
from pathlib import Path

LAYERS = {"M6": "horizontal", "M7": "vertical"}
LIMIT_PERCENT = 25.0
SUPPLY_NETS = ("VDD", "VSS")


def layer_rules(lef_text, layer):
    block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", lef_text, re.MULTILINE | re.DOTALL).group(1)
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block, re.MULTILINE).group(1))
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^\n]*\n(.*?);", block, re.DOTALL)
    spacings = []
    if table:
        for row in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.\s]+)", table.group(1)):
            spacings.append((float(row[0]), max(float(value) for value in row[1].split())))
    else:
        spacings.append((0.0, float(re.search(r"^\s*SPACING\s+([\d.]+)", block, re.MULTILINE).group(1))))
    return width, spacings


def spacing_for(spacings, width):
    return max(spacing for least_width, spacing in spacings if width >= least_width - 1e-9)


def main():
    parser = argparse.ArgumentParser(description="Report and limit the share of M6 and M7 tracks taken by straps.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    arguments = parser.parse_args()

    print(f"check_straps: reading {arguments.def_file}")
    text = Path(arguments.def_file).read_text()
    lef_text = Path(arguments.lef).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
    if not special:
        print("check_straps: FAIL the DEF has no special nets")
        sys.exit(1)

    # Straps by layer: (low, high) across the layer's direction, and their length
    straps = {layer: [] for layer in LAYERS}
    for net in re.split(r"\n\s*-\s+", special.group(1)):
        name = net.split()[0] if net.split() else ""
        if name not in SUPPLY_NETS:
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                net):
            if layer not in LAYERS:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            width, x0, y0, x1, y1 = int(width), int(x0), int(y0), int(x1), int(y1)
            if LAYERS[layer] == "vertical" and x0 == x1:
                straps[layer].append((x0 - width // 2, x0 + width // 2, abs(y1 - y0)))
            elif LAYERS[layer] == "horizontal" and y0 == y1:
                straps[layer].append((y0 - width // 2, y0 + width // 2, abs(x1 - x0)))

    failed = False
    for layer, direction in LAYERS.items():
        axis = "X" if direction == "vertical" else "Y"
        tracks = re.search(rf"^TRACKS {axis} (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text, re.MULTILINE)
        if not tracks:
            print(f"check_straps: FAIL no {axis} tracks for {layer} in the DEF")
            failed = True
            continue
        start, count, step = (int(value) for value in tracks.groups())
        min_width, spacings = layer_rules(lef_text, layer)
        span = die[3] - die[1] if direction == "vertical" else die[2] - die[0]

        # A track is taken where a wire of least width on it would come too close to a strap
        taken = 0.0
        for index in range(count):
            position = start + index * step
            covered = 0
            for low, high, length in straps[layer]:
                clearance = spacing_for(spacings, (high - low) / units) * units + min_width * units / 2
                if low - clearance < position < high + clearance:
                    covered += length
            taken += min(covered, span) / span
        share = 100.0 * taken / count
        widths = sorted({(high - low) / units for low, high, _ in straps[layer]})
        print(f"check_straps: {layer}: {len(straps[layer])} straps, widths {widths or '-'} um, "
              f"{taken:.0f} of {count} tracks taken, {share:.1f} % (limit {LIMIT_PERCENT:.0f} %)")
        if share > LIMIT_PERCENT:
            print(f"check_straps: FAIL {layer} straps take {share:.1f} % of the tracks")
            failed = True

    if not straps["M7"]:
        print("check_straps: FAIL no M7 straps, which carry the supply pins")
        failed = True
    if failed:
        sys.exit(1)
    print("check_straps: passed")


if __name__ == "__main__":
    main()
