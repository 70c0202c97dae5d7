#!/usr/bin/env python3
"""Threshold flavours of the standard cells"""

import argparse
import collections
import re
import sys
from pathlib import Path

LIMIT_PERCENT = 25.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(\w+)$")

# Count logic cells only: fill, tap and decap cells hold no logic and are left
# out, as are the SRAM macros. Tie cells count as logic.
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def def_masters(path):
    masters = []
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                masters.append(line.split()[2])
    return masters


def verilog_masters(path):
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\\?\S+\s*\(")
    masters = []
    with open(path) as text:
        for line in text:
            found = instance.match(line)
            if found:
                masters.append(found.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold flavour and limit the SLVT share.")
    parser.add_argument("layout", type=Path, help="final DEF or routed Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    # Read the cell masters
    print(f"check_vt_share: reading {arguments.layout}", flush=True)
    if not arguments.layout.is_file():
        print(f"check_vt_share: FAIL {arguments.layout} does not exist")
        sys.exit(1)
    if arguments.layout.suffix == ".def":
        masters = def_masters(arguments.layout)
    else:
        masters = verilog_masters(arguments.layout)

    # Sort them by flavour
    counts = collections.Counter()
    skipped = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        found = KIT_CELL.match(master)
        if not found:
            skipped["macro or other"] += 1
        elif PHYSICAL_ONLY.match(master):
            skipped["fill, tap or decap"] += 1
        elif found.group(1) in FLAVOURS:
            counts[FLAVOURS[found.group(1)]] += 1
        else:
            unknown[master] += 1
    total = sum(counts.values())
    print(f"check_vt_share: {len(masters)} instances, {total} logic cells")
    for reason, count in sorted(skipped.items()):
        print(f"check_vt_share: left out {count} {reason}")

    if unknown:
        print(f"check_vt_share: FAIL {sum(unknown.values())} kit cells of no known flavour, "
              f"such as {next(iter(unknown))}")
        sys.exit(1)
    if total == 0:
        print("check_vt_share: FAIL no logic cells found")
        sys.exit(1)

    # Report and judge the shares
    print(f"check_vt_share: {'flavour':8s} {'cells':>8s} {'share':>8s}")
    for flavour in FLAVOURS.values():
        print(f"check_vt_share: {flavour:8s} {counts[flavour]:8d} {100.0 * counts[flavour] / total:7.1f} %")
    share = 100.0 * counts["SLVT"] / total
    if share > arguments.limit:
        print(f"check_vt_share: FAIL SLVT cells are {share:.1f} % of the logic cells, over the limit of {arguments.limit:g} %")
        sys.exit(1)
    print(f"check_vt_share: passed, SLVT {share:.1f} % (limit {arguments.limit:g} %)")


if __name__ == "__main__":
    main()
