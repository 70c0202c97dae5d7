#!/usr/bin/env python3
"""Scan chain plan of isu_slice"""

import argparse
import fnmatch
import math
import re
import sys

STAGE_PATTERN = re.compile(r"^(?P<instance>.+)\.(?P<stage>first_stage|second_stage)(?P<bit>\[\d+\])?(?:\$.*)?$")


def read_table(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


# Position along a Hilbert curve of order bits over the unit square
def hilbert_index(x, y, bits=10):
    side = 1 << bits
    x = min(side - 1, max(0, int(x * side)))
    y = min(side - 1, max(0, int(y * side)))
    index = 0
    step = side >> 1
    while step:
        right = 1 if x & step else 0
        upper = 1 if y & step else 0
        index += step * step * ((3 * right) ^ upper)
        if not upper:
            if right:
                x, y = side - 1 - x, side - 1 - y
            x, y = y, x
        step >>= 1
    return index


# Units that a chain must not split: a synchronizer's first stage with its second
def make_units(flops, sync_instances):
    stages = {}
    for flop in flops:
        match = STAGE_PATTERN.match(flop["name"].replace("\\", ""))
        if match and any(fnmatch.fnmatchcase(match["instance"], pattern) for pattern in sync_instances):
            stages[(match["instance"], match["bit"] or "", match["stage"])] = flop
    units = []
    paired = set()
    for (instance, bit, stage), flop in stages.items():
        if stage != "first_stage":
            continue
        second = stages.get((instance, bit, "second_stage"))
        if second is None or second["domain"] != flop["domain"]:
            sys.exit(f"plan_scan: synchronizer stage {flop['name']} has no second stage on its clock")
        units.append([flop, second])
        paired.update((flop["name"], second["name"]))
    units += [[flop] for flop in flops if flop["name"] not in paired]
    return units, len(stages)


def centre(unit):
    return (sum(flop["x"] for flop in unit) / len(unit), sum(flop["y"] for flop in unit) / len(unit))


def distance(point, other):
    return abs(point[0] - other[0]) + abs(point[1] - other[1])


def main():
    parser = argparse.ArgumentParser(description="Order the scan flops of isu_slice into chains by location.")
    parser.add_argument("--flops", required=True, help="name, x, y and clock of each scan flop")
    parser.add_argument("--ports", required=True, help="name, x and y of each scan port")
    parser.add_argument("--chains", required=True, help="clock and chain count pairs, such as 'clk 16 hclk 1'")
    parser.add_argument("--sync-instances", default="", help="glob patterns on synchronizer instances")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True, help="chain plan: chain, position, flop")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    flops = [{"name": name, "x": float(x), "y": float(y), "domain": domain}
             for name, x, y, domain in read_table(arguments.flops)]
    ports = {name: (float(x), float(y)) for name, x, y in read_table(arguments.ports)}
    words = arguments.chains.split()
    plan = [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]
    sync_instances = arguments.sync_instances.split()

    unknown = sorted({flop["domain"] for flop in flops} - {clock for clock, _ in plan})
    if unknown:
        sys.exit(f"plan_scan: flops on clocks without chains: {', '.join(unknown)}")
    low_x = min(flop["x"] for flop in flops)
    low_y = min(flop["y"] for flop in flops)
    span = max(max(flop["x"] for flop in flops) - low_x, max(flop["y"] for flop in flops) - low_y, 1e-6)

    chains = []
    synchronizer_flops = 0
    for clock, count in plan:
        # Order the clock's units along the curve and cut them into equal runs
        units, stages = make_units([flop for flop in flops if flop["domain"] == clock], sync_instances)
        synchronizer_flops += stages
        units.sort(key=lambda unit: hilbert_index((centre(unit)[0] - low_x) / span, (centre(unit)[1] - low_y) / span))
        total = sum(len(unit) for unit in units)
        if total < count:
            sys.exit(f"plan_scan: {total} flops on {clock} for {count} chains")
        runs = []
        run = []
        length = 0
        for unit in units:
            run.append(unit)
            length += len(unit)
            if len(runs) < count - 1 and length >= round((len(runs) + 1) * total / count):
                runs.append(run)
                run = []
        runs.append(run)

        # Start each run at the end nearer its scan input
        for run in runs:
            index = len(chains)
            pin = ports.get(f"{arguments.scan_in}[{index}]")
            if pin is None:
                sys.exit(f"plan_scan: no port {arguments.scan_in}[{index}] for chain {index}")
            if distance(pin, centre(run[-1])) < distance(pin, centre(run[0])):
                run.reverse()
            chains.append((clock, [flop for unit in run for flop in unit]))

    # Write the plan and the report
    with open(arguments.out, "w") as handle:
        for index, (clock, chain) in enumerate(chains):
            for position, flop in enumerate(chain):
                handle.write(f"{index}\t{position}\t{flop['name']}\n")

    lines = [f"{'chain':>5} {'clock':6} {'length':>6} {'wire um':>8}  first flop / last flop"]
    for index, (clock, chain) in enumerate(chains):
        wire = sum(distance((first["x"], first["y"]), (second["x"], second["y"]))
                   for first, second in zip(chain, chain[1:]))
        lines.append(f"{index:>5} {clock:6} {len(chain):>6} {wire:>8.0f}  {chain[0]['name']}")
        lines.append(f"{'':>30}{chain[-1]['name']}")
    for clock, count in plan:
        lengths = [len(chain) for chain_clock, chain in chains if chain_clock == clock]
        lines.append(f"clock {clock}: {count} chains of {min(lengths)} to {max(lengths)} flops")
    lines.append(f"synchronizer stages kept in pairs: {synchronizer_flops}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-len(plan) - 1:]))
    print(f"plan_scan: {len(chains)} chains, {sum(len(chain) for _, chain in chains)} flops")


if __name__ == "__main__":
    main()
