#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict


# Read pin directions from the cell LEFs
def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# Read a flat netlist: cell instances with named pins, and assigns
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            sys.exit(f"eco_cone: cannot read statement: {statement[:120]}")
        master, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            connections[pin] = net.strip().lstrip("\\")
        instances[name] = (master, connections)
    return instances, assigns


# Read the bits of a netlist's ports
def read_ports(path):
    ports = set()
    text = open(path).read()
    for match in re.finditer(r"^\s*(?:input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, flags=re.M):
        high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                ports.add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports.add(f"{name}[{bit}]")
    return ports


def sequential(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram"))


# Index the driver of each net
def index_drivers(instances, directions):
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit(f"eco_cone: no LEF for {master}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                driver[net] = (name, pin)
    return driver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--frozen-layout", required=True, help="routed netlist of the frozen design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="instance pattern of the changed registers")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="Tcl lists for the layout session")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    netlists = {}
    for role, path in (("new", args.netlist), ("layout", args.frozen_layout)):
        instances, assigns = read_netlist(path)
        if assigns:
            sys.exit(f"eco_cone: {len(assigns)} assign statements in {path}; the netlist must hold cells only")
        netlists[role] = (instances, index_drivers(instances, directions))
        print(f"eco_cone: {len(instances)} cells in {path}")
    instances, driver = netlists["new"]
    layout_ports = read_ports(args.frozen_layout)
    layout_instances = netlists["layout"][0]

    # Find the changed registers
    registers = sorted(name for name, (master, _) in instances.items()
                       if sequential(master) and fnmatch.fnmatchcase(name, args.registers))
    if not registers:
        sys.exit(f"eco_cone: no register matches {args.registers}")
    for name in registers:
        if not instances[name][0].startswith("DFF"):
            sys.exit(f"eco_cone: {name} is a {instances[name][0]}, not a plain flop")
        if name not in layout_instances:
            sys.exit(f"eco_cone: {name} is not in the frozen layout")
    print(f"eco_cone: {len(registers)} registers match {args.registers}")

    # Take a net from the frozen layout only where a register or a port drives it
    # A gate of the same name in the layout may carry another function once
    # repair has moved inverters around it, so every gate of the cone is new.
    def pair(net):
        if net not in driver:
            return net if net in layout_ports else None
        name, pin = driver[net]
        if not sequential(instances[name][0]):
            return None
        layout = layout_instances.get(name)
        if layout is None or pin not in layout[1]:
            return None
        return layout[1][pin]

    # Walk each data input back to nets that the layout already has
    cone = set()
    sources = {}
    pending = [instances[name][1]["D"] for name in registers]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            sys.exit(f"eco_cone: constant {net} in the cone; tie cells are not handled")
        layout_net = pair(net)
        if layout_net is not None:
            sources[net] = layout_net
            continue
        if net not in driver:
            sys.exit(f"eco_cone: port net {net} has no net in the frozen layout")
        name, pin = driver[net]
        master = instances[name][0]
        if sequential(master):
            sys.exit(f"eco_cone: register {name} is not in the frozen layout")
        cone.add(name)
        for input_pin, input_net in instances[name][1].items():
            if directions[master].get(input_pin) == "INPUT":
                pending.append(input_net)

    # Name the copies
    net_names = {}
    for net in sorted(seen):
        if net not in sources:
            net_names[net] = f"{args.prefix}n{len(net_names)}"
    cell_names = {name: f"{args.prefix}g{index}" for index, name in enumerate(sorted(cone))}

    # Write the patch as Tcl lists
    masters = defaultdict(int)
    with open(args.out, "w") as out:
        out.write(f"# Functional patch of {args.registers}\n")
        out.write(f"# Generated by flow/eco_cone.py from {args.netlist}; do not edit.\n\n")
        out.write("set eco_sources {\n")
        for net, layout_net in sorted(sources.items()):
            out.write(f"  {{{{{net}}} {{{layout_net}}}}}\n")
        out.write("}\n\nset eco_cells {\n")
        for name in sorted(cone):
            master, pins = instances[name]
            masters[master] += 1
            connections = []
            for pin, net in sorted(pins.items()):
                connections.append(f"{pin} {{{net_names.get(net, sources.get(net, net))}}}")
            out.write(f"  {{{cell_names[name]} {master} {{{' '.join(connections)}}} {{{name}}}}}\n")
        out.write("}\n\nset eco_sinks {\n")
        for name in registers:
            net = instances[name][1]["D"]
            out.write(f"  {{{{{name}}} D {{{net_names.get(net, sources.get(net, net))}}}}}\n")
        out.write("}\n")

    print(f"eco_cone: {len(cone)} cells to add, {len(net_names)} new nets, {len(sources)} nets taken from the layout")
    ports = sorted(layout_net for net, layout_net in sources.items() if net not in driver)
    print(f"eco_cone: {len(sources) - len(ports)} register outputs and {len(ports)} ports: {' '.join(ports)}")
    for master, count in sorted(masters.items()):
        print(f"  {count:4d} {master}")


if __name__ == "__main__":
    main()
