#!/usr/bin/env python3
"""Scan shift check of isu_slice

Shifts a random pattern through every chain of a stitched gate-level netlist,
one clock at a time, with scan_en and test_mode at 1, and compares each scan
output with its scan input. Flops start unknown, so a chain passes only if its
output is the input delayed by a whole number of cycles (inverted or not) and
every scan flop was filled. Cells take their logic from the kit's Liberty
files. A chain that crosses clocks fails, because each run pulses one clock.

With --make-broken FILE the script instead writes a copy of the netlist in
which the SI pin of the first scan flop that is fed by another flop is tied
low, and exits. The self-test checks that this copy fails.
"""

import argparse
import glob
import gzip
import os
import re
import sys

import numpy as np

UNKNOWN = 2
SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")


def base_name(cell):
    return SUFFIX.sub("", cell)


# Liberty: pin directions and functions of each cell, by name without the Vt suffix
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.MULTILINE)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = base_name(match.group(1))
            if name in cells:
                continue
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", chunk[:chunk.find("timing")]
                                     if "timing" in chunk else chunk, re.MULTILINE)
                pins[pin.group(2)] = (direction.group(1) if direction else "internal",
                                      function.group(1) if function else None)
            state = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.MULTILINE)) or "memory" in body
            cells[name] = {"pins": pins, "state": state,
                           "gate": "clock_gating_integrated_cell" in body}
    return cells


# Liberty function to Python: '+' or, '*' '&' and, '^' xor, '!' and postfix ' not
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            take()
        elif token == "!":
            value = f"(1-{primary()})"
        elif token in ("0", "1"):
            value = token
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(1-{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value}^{primary()})"
        return value

    def both():
        value = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{both()})"
        return value

    source = either()
    return eval(f"lambda v: {source}")


def tokens_of(text):
    return re.findall(r"\\\S+|[\w$\[\]:.']+|[(){},;.=]", text)


# Netlist: ports, instances with their pin connections, and assigns
def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.DOTALL).group(1)
    statements = module.split(";")
    ports = {}
    instances = []
    assigns = []
    for statement in statements[1:]:
        words = tokens_of(statement)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            names = [word for word in words[1:] if word not in (",",) and not word.startswith("[")]
            for name in names:
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[name] = words[0]
        elif words[0] in ("wire", "reg", "supply0", "supply1"):
            continue
        elif words[0] == "assign":
            left, right = statement.split("=", 1)
            assigns.append((net_name(left.replace("assign", "", 1)), net_name(right)))
        else:
            cell, name = words[0], words[1]
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*)\s*\)", statement):
                nets = [net_name(item) for item in pin.group(2).strip("{} \n").split(",") if item.strip()]
                if len(nets) == 1:
                    pins[pin.group(1)] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin.group(1)}[{bit}]"] = net
            instances.append((cell, name, pins))
    return ports, instances, assigns


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0][1:] + (text.split()[1] if len(text.split()) > 1 else "")
    return text


class Netlist:
    def __init__(self, ports, instances, assigns, cells, holds, clocks, scan_in):
        self.alias = {}
        for left, right in assigns:
            self.alias[self.find(left)] = self.find(right)
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.holds = holds
        self.clocks = clocks
        self.scan_in = scan_in
        self.driver = {}
        self.scan_flops = []
        self.flop_index = {}
        missing = set()
        for index, (cell, name, pins) in enumerate(instances):
            model = cells.get(base_name(cell))
            if model is None:
                if pins:
                    missing.add(cell)
                continue
            if base_name(cell).startswith("SDFH"):
                self.flop_index[name] = len(self.scan_flops)
                self.scan_flops.append(index)
            for pin, net in pins.items():
                direction = model["pins"].get(pin.split("[")[0], ("input", None))[0]
                if direction == "output":
                    self.driver[self.find(net)] = (index, pin)
        if missing:
            raise SystemExit(f"check_scan: FAIL no Liberty model for {', '.join(sorted(missing)[:5])}")
        self.memo = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    # Value of a net in shift mode: ("c", bit), ("x",) or ("r", source, inversion)
    def value(self, net):
        net = self.find(net)
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = ("x",)
        result = self.evaluate(net)
        self.memo[net] = result
        return result

    def evaluate(self, net):
        if net in ("1'b0", "1'h0", "0"):
            return ("c", 0)
        if net in ("1'b1", "1'h1", "1"):
            return ("c", 1)
        if self.ports.get(net) == "input":
            if net in self.holds:
                return ("c", self.holds[net])
            if net in self.clocks or net in self.scan_in:
                return ("r", ("p", net), 0)
            return ("x",)
        if net not in self.driver:
            return ("x",)
        index, pin = self.driver[net]
        cell, _, pins = self.instances[index]
        name = base_name(cell)
        model = self.cells[name]
        if name.startswith("SDFH"):
            return ("r", ("f", self.flop_index[self.instances[index][1]]), 0)
        if model["gate"]:
            enable = [self.value(pins[each]) for each in ("SE", "ENA") if each in pins]
            if ("c", 1) in enable:
                return self.value(pins["CLK"])
            if all(each == ("c", 0) for each in enable):
                return ("c", 0)
            return ("x",)
        function = model["pins"].get(pin, (None, None))[1]
        if model["state"] or function is None:
            return ("x",)
        inputs = {each: self.value(each_net) for each, each_net in pins.items()
                  if model["pins"].get(each, ("",))[0] == "input"}
        return fold(compile_cached(function), inputs)


FUNCTIONS = {}


def compile_cached(text):
    if text not in FUNCTIONS:
        FUNCTIONS[text] = compile_function(text)
    return FUNCTIONS[text]


# Fold a cell over constant, unknown and one referenced input
def fold(function, inputs):
    sources = {value[1] for value in inputs.values() if value[0] == "r"}
    if len(sources) > 1:
        return ("x",)
    source = next(iter(sources), None)
    unknown = [pin for pin, value in inputs.items() if value[0] == "x"]
    if len(unknown) > 10:
        return ("x",)
    outputs = set()
    follows = set()
    for pattern in range(1 << len(unknown)):
        per_source = []
        for level in ((0, 1) if source else (0,)):
            values = {}
            for pin, value in inputs.items():
                if value[0] == "c":
                    values[pin] = value[1]
                elif value[0] == "r":
                    values[pin] = level ^ value[2]
                else:
                    values[pin] = (pattern >> unknown.index(pin)) & 1
            per_source.append(function(values) & 1)
        outputs.update(per_source)
        if source:
            follows.add(None if per_source[0] == per_source[1] else per_source[0])
    if len(outputs) == 1:
        return ("c", outputs.pop())
    if source and len(follows) == 1 and None not in follows:
        return ("r", source, follows.pop())
    return ("x",)


def make_broken(path, output):
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"\.SI\((\\\S+ |[\w\[\]]+)\)", text):
        net = match.group(1).strip()
        if re.search(r"\.QN\(" + re.escape(match.group(1)) + r"\)", text):
            with open(output, "w") as handle:
                handle.write(text[:match.start()] + ".SI(1'b0)" + text[match.end():])
            print(f"check_scan: wrote {output}, with the SI pin fed by {net} tied low")
            return
    raise SystemExit("check_scan: FAIL found no SI pin fed by a flop to break")


def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    parser = argparse.ArgumentParser(description="Simulate a shift through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="*", default=None,
                        help="Liberty files; default the kit's RVT slow libraries and the SRAMs'")
    parser.add_argument("--clocks", default="clk hclk")
    parser.add_argument("--hold", default="scan_en=1 test_mode=1", help="inputs held during shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--report", help="chain report of the flow, to compare lengths with")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--make-broken", metavar="FILE")
    arguments = parser.parse_args()

    if arguments.make_broken:
        make_broken(arguments.netlist, arguments.make_broken)
        return

    libraries = arguments.liberty or sorted(
        glob.glob(f"{kit}/asap7sc7p5t_*_RVT_SS_nldm_*.lib*") + glob.glob(f"{kit}/fakeram_256x*.lib"))
    libraries = [path for path in libraries if "FAKE" not in path]
    if not libraries:
        raise SystemExit("check_scan: FAIL no Liberty files found")
    print(f"check_scan: reading {len(libraries)} Liberty files")
    cells = read_liberty(libraries)
    print(f"check_scan: reading {arguments.netlist}")
    ports, instances, assigns = read_netlist(arguments.netlist)
    holds = {name: int(level) for name, level in (item.split("=") for item in arguments.hold.split())}
    clocks = arguments.clocks.split()
    scan_in = [f"{arguments.scan_in}[{index}]" for index in range(arguments.chains)]
    scan_out = [f"{arguments.scan_out}[{index}]" for index in range(arguments.chains)]
    for port in scan_in + scan_out + clocks + list(holds):
        if port not in ports:
            raise SystemExit(f"check_scan: FAIL the netlist has no port {port}")
    sys.setrecursionlimit(200000)
    design = Netlist(ports, instances, assigns, cells, holds, clocks, scan_in)
    count = len(design.scan_flops)
    print(f"check_scan: {len(instances)} instances, {count} scan flops")
    failures = []

    # Fold each flop's SE, CLK and SI, and each scan output
    # A state holds the flop's QN, which SDFH drives with the inverse of SI in shift.
    extra = {name: count + index for index, name in enumerate(scan_in)}
    constant = {0: count + len(scan_in), 1: count + len(scan_in) + 1, None: count + len(scan_in) + 2}

    def source_of(value):
        if value[0] == "c":
            return constant[value[1]], 0
        if value[0] == "r" and value[1][0] == "f":
            return value[1][1], value[2]
        if value[0] == "r" and value[1][1] in extra:
            return extra[value[1][1]], value[2]
        return constant[None], 0

    flop_clock = []
    si_source = np.zeros(count, dtype=np.int64)
    si_invert = np.zeros(count, dtype=np.int8)
    for position, index in enumerate(design.scan_flops):
        _, name, pins = instances[index]
        enable = design.value(pins.get("SE", "1'b0"))
        clock = design.value(pins.get("CLK", "1'b0"))
        if enable != ("c", 1):
            failures.append(f"{name}: SE is not held at 1 in shift")
        if clock[0] != "r" or clock[1][0] != "p" or clock[1][1] not in clocks or clock[2]:
            failures.append(f"{name}: its clock pin is not the rising edge of {' or '.join(clocks)} in shift")
            flop_clock.append(None)
        else:
            flop_clock.append(clock[1][1])
        si_source[position], si_invert[position] = source_of(design.value(pins.get("SI", "1'b0")))
    out_source = np.zeros(len(scan_out), dtype=np.int64)
    out_invert = np.zeros(len(scan_out), dtype=np.int8)
    for index, port in enumerate(scan_out):
        out_source[index], out_invert[index] = source_of(design.value(port))

    # Trace each chain back from its scan output, for its length and ends
    traced = []
    for index in range(len(scan_out)):
        source, length, last, first = out_source[index], 0, None, None
        seen = set()
        while source < count and source not in seen:
            seen.add(source)
            last = last if last is not None else source
            first = source
            length += 1
            source = si_source[source]
        reaches = source == extra[scan_in[index]]
        traced.append((length if reaches else None, first, last))
    cycles = max([length or 0 for length, _, _ in traced] + [0]) + 40
    if not any(length for length, _, _ in traced):
        cycles = count + 40

    # Shift with one clock at a time
    random = np.random.default_rng(arguments.seed)
    patterns = random.integers(0, 2, size=(cycles, len(scan_in)), dtype=np.int8)
    passed = {}
    filled = np.zeros(count, dtype=bool)
    for clock in clocks:
        active = np.array([each == clock for each in flop_clock], dtype=bool)
        print(f"check_scan: shifting {cycles} cycles on {clock} ({int(active.sum())} flops)")
        state = np.full(count + len(scan_in) + 3, UNKNOWN, dtype=np.int8)
        state[constant[0]], state[constant[1]] = 0, 1
        outputs = np.zeros((cycles, len(scan_out)), dtype=np.int8)
        for cycle in range(cycles):
            state[count:count + len(scan_in)] = patterns[cycle]
            value = state[out_source]
            outputs[cycle] = np.where(value == UNKNOWN, UNKNOWN, value ^ out_invert)
            value = state[si_source]
            captured = np.where(value == UNKNOWN, UNKNOWN, value ^ si_invert ^ 1)
            state[:count] = np.where(active, captured, state[:count])
        filled |= active & (state[:count] != UNKNOWN)
        for index in range(len(scan_out)):
            known = np.nonzero(outputs[:, index] != UNKNOWN)[0]
            if not len(known) or known[0] > cycles - 32:
                continue
            delay = int(known[0])
            expected = patterns[:cycles - delay, index]
            seen = outputs[delay:, index]
            if np.array_equal(seen, expected) or np.array_equal(seen, 1 - expected):
                passed.setdefault(index, []).append((clock, delay, int(seen[0] != expected[0])))

    # Compare with the flow's chain report
    reported = {}
    if arguments.report:
        with open(arguments.report) as handle:
            for line in handle:
                match = re.match(r"\s*(\d+)\s+(\w+)\s+(\d+)\s", line)
                if match:
                    reported[int(match.group(1))] = (match.group(2), int(match.group(3)))

    print(f"{'chain':>5} {'clock':6} {'length':>6} {'inverts':>7}  first flop / last flop")
    for index in range(len(scan_out)):
        length, first, last = traced[index]
        runs = passed.get(index, [])
        if len(runs) != 1:
            failures.append(f"chain {index}: " + ("shifts on more than one clock" if runs else
                                                  "does not shift its input to its output"))
            print(f"{index:>5} {'-':6} {'-':>6} {'-':>7}  FAIL")
            continue
        clock, delay, inverts = runs[0]
        if length is not None and length != delay:
            failures.append(f"chain {index}: shifts in {delay} cycles but has {length} flops")
        if index in reported and reported[index] != (clock, delay):
            failures.append(f"chain {index}: the report gives {reported[index]}, the shift {clock} and {delay}")
        first_name = instances[design.scan_flops[first]][1] if first is not None else "-"
        last_name = instances[design.scan_flops[last]][1] if last is not None else "-"
        print(f"{index:>5} {clock:6} {delay:>6} {'yes' if inverts else 'no':>7}  {first_name}")
        print(f"{'':>28}{last_name}")
    if not filled.all():
        missing = [instances[design.scan_flops[index]][1] for index in np.nonzero(~filled)[0][:3]]
        failures.append(f"{int((~filled).sum())} scan flops were never filled, such as {', '.join(missing)}")

    if failures:
        for failure in failures[:20]:
            print(f"check_scan: FAIL {failure}")
        if len(failures) > 20:
            print(f"check_scan: ... and {len(failures) - 20} more")
        sys.exit(1)
    print(f"check_scan: passed, {len(scan_out)} chains shift {count} flops")


if __name__ == "__main__":
    main()
