#!/usr/bin/env python3
"""Floorplan and placement check"""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

UTILIZATION_RANGE = (40.0, 55.0)
ASPECT_TARGET = 1.6
ASPECT_TOLERANCE = 0.1
TOP_LAYER = 7

EDGES = {
    "west": ("bundle_", "const_", "fetch_"),
    "east": ("alu_", "res_data"),
    "north": ("clk", "rst_n", "hclk", "hresetn", "hsel", "hwrite", "hready", "haddr", "htrans", "hsize",
              "hwdata", "hreadyout", "hresp", "hrdata", "scan_en", "test_mode", "scan_in", "scan_out"),
}
EDGE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5",)}
CONST_ORIENT = "FN"

# East edge, north to south: per lane and slot, then the control outputs between the lanes
SLOTS = ("x", "y", "z", "w", "t")
SLOT_FIELDS = (("alu_opcode", 8), ("alu_operand", 96), ("res_data", 32))
CONTROL_OUTPUTS = ("alu_valid", "alu_wave", "alu_quarter", "alu_illegal")

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def tcl_setting(text, name):
    match = re.search(rf"^set {name} (\{{.*?\}}|\S+)", text, re.MULTILINE)
    if not match:
        return None
    return match.group(1).strip("{}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            macro = re.match(r"^MACRO\s+(\S+)", line)
            if macro:
                name = macro.group(1)
            size = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if size and name:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def east_order(names):
    def bus(name):
        indexes = sorted(int(match.group(1)) for match in
                         (re.fullmatch(re.escape(name) + r"\[(\d+)\]", other) for other in names) if match)
        return [f"{name}[{index}]" for index in indexes] if indexes else [name]

    order = []
    for lane in (0, 1):
        for slot in range(len(SLOTS)):
            index = len(SLOTS) * lane + slot
            for name, width in SLOT_FIELDS:
                order += [f"{name}[{bit}]" for bit in range(width * index, width * (index + 1))]
        if lane == 0:
            for name in CONTROL_OUTPUTS:
                order += bus(name)
    return order


def check_east_order(pins, die):
    print("check_floorplan: east pin order")
    east = sorted((pin for pin in pins if pin["x"] is not None and abs(pin["x"] - die[2]) < 0.2),
                  key=lambda pin: (-pin["y"], pin["name"]))
    names = [pin["name"] for pin in east]
    expected = east_order(names)
    missing = sorted(set(expected) - set(names))
    extra = sorted(set(names) - set(expected))
    if missing or extra:
        fail(f"east edge pins differ from the ALU order: {len(missing)} missing, such as {missing[:3]}, "
             f"{len(extra)} not in it, such as {extra[:3]}")
        return
    middle = names.index(CONTROL_OUTPUTS[0])
    print(f"  {len(names)} pins from {names[0]} at y = {east[0]['y']:.3f} to {names[-1]} at "
          f"y = {east[-1]['y']:.3f}, control outputs from y = {east[middle]['y']:.3f}")
    for first, second in zip(east, east[1:]):
        if abs(first["y"] - second["y"]) < 1e-6:
            fail(f"east pins {first['name']} and {second['name']} share y = {first['y']:.3f}")
    misses = [(index, name, want) for index, (name, want) in enumerate(zip(names, expected)) if name != want]
    for index, name, want in misses[:3]:
        fail(f"east pin order: pin {index + 1} from the north is {name} at y = {east[index]['y']:.3f}, "
             f"where the ALU order wants {want}")
    if len(misses) > 3:
        fail(f"east pin order: {len(misses)} pins in all are out of place")
    if not misses:
        print("  every east pin is in the ALU's lane, slot and bit order")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.DOTALL)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                               "x": int(x) / units, "y": int(y) / units, "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", entry):
            components.append({"name": entry.split()[1], "master": entry.split()[2], "status": "UNPLACED"})
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins.append({"name": name.group(1), "layer": layer.group(1) if layer else None,
                     "x": int(place.group(1)) / units if place else None,
                     "y": int(place.group(2)) / units if place else None})
    wired_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+|Pad)\b", text))
    return die, rows, components, pins, wired_layers


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan and placement targets of isu_slice.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-dir", type=Path, required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    arguments = parser.parse_args()

    settings = arguments.settings.read_text()
    halo = float(tcl_setting(settings, "MACRO_HALO"))
    bank_pattern = re.compile(tcl_setting(settings, "BANK_PATTERN"))
    const_pattern = re.compile(tcl_setting(settings, "CONST_PATTERN"))
    mirrored = tcl_setting(settings, "MIRRORED_COLUMNS").split()
    masters = tcl_setting(settings, "MACRO_MASTERS").split()
    min_row = float(tcl_setting(settings, "MIN_ROW_WIDTH"))

    print(f"check_floorplan: reading {arguments.def_file}")
    die, rows, components, pins, wired_layers = read_def(arguments.def_file)
    sizes = lef_sizes(glob.glob(str(arguments.kit / "lef/asap7sc7p5t_28_*_1x_220121a.lef"))
                      + [str(arguments.kit / f"lef/{master}.lef") for master in masters])
    if not rows:
        fail("the DEF has no rows")
        return finish()
    core = [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # Utilization
    print("check_floorplan: utilization")
    unplaced = [component["name"] for component in components if component["status"] == "UNPLACED"]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    unknown = sorted({component["master"] for component in components if component["master"] not in sizes})
    if unknown:
        fail(f"no LEF size for masters {', '.join(unknown[:5])}")
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components if c["master"] in sizes)
    utilization = 100.0 * used / (core_width * core_height)
    print(f"  core {core_width:.3f} x {core_height:.3f} um, utilization {utilization:.1f} % "
          f"(target 47, allowed {UTILIZATION_RANGE[0]:.0f} to {UTILIZATION_RANGE[1]:.0f})")
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        fail(f"utilization {utilization:.1f} % is outside {UTILIZATION_RANGE}")

    # Aspect ratio
    print("check_floorplan: aspect ratio")
    aspect = core_height / core_width
    print(f"  height over width {aspect:.2f} (target {ASPECT_TARGET}, long edges west and east)")
    if abs(aspect - ASPECT_TARGET) > ASPECT_TOLERANCE:
        fail(f"aspect ratio {aspect:.2f} is not within {ASPECT_TOLERANCE} of {ASPECT_TARGET}")

    # Macros
    print("check_floorplan: macros")
    macros = []
    for component in components:
        if component["master"] not in masters or "x" not in component:
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        component["box"] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        macros.append(component)
    if len(macros) != 10:
        fail(f"found {len(macros)} placed macros, expected 10")
    for macro in macros:
        bank = bank_pattern.search(macro["name"])
        if bank:
            column = bank.group(1)
            expected = "FN" if column in mirrored else "N"
        elif const_pattern.search(macro["name"]):
            column = "constant"
            expected = CONST_ORIENT
        else:
            fail(f"macro {macro['name']} is neither a bank nor a constant bank")
            continue
        box = macro["box"]
        edge = "south" if abs(box[1] - core[1]) < 0.05 else "north" if abs(box[3] - core[3]) < 0.05 else None
        state = "ok" if macro["orient"] == expected and edge else "WRONG"
        print(f"  {macro['name']:24s} {column:8s} at ({macro['x']:.3f}, {macro['y']:.3f}) {macro['orient']}, "
              f"wants {expected}, against the {edge or 'no'} edge: {state}")
        if macro["orient"] != expected:
            fail(f"{macro['name']} is {macro['orient']}, {column} banks need {expected}")
        if not edge:
            fail(f"{macro['name']} stands against neither the south nor the north edge of the core")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            fail(f"{macro['name']} is not inside the core")
        if abs(round(macro["x"] * 1000) - macro["x"] * 1000) > 1e-6 or abs(round(macro["y"] / 0.048) * 0.048 - macro["y"]) > 1e-6:
            fail(f"{macro['name']} is off the manufacturing grid or off the M4 tracks")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first["box"], second["box"]
            if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3:
                fail(f"macros {first['name']} and {second['name']} overlap")

    # Keep-outs and rows beside macros
    print(f"check_floorplan: keep-outs of {halo} um and rows of at least {min_row} um")
    intruders = 0
    for component in components:
        if component["master"] in masters or "x" not in component or component["master"] not in sizes:
            continue
        width, height = sizes[component["master"]]
        x0, y0 = component["x"], component["y"]
        for macro in macros:
            box = macro["box"]
            if x0 < box[2] + halo - 1e-3 and box[0] - halo + 1e-3 < x0 + width and \
                    y0 < box[3] + halo - 1e-3 and box[1] - halo + 1e-3 < y0 + height:
                intruders += 1
                if intruders <= 3:
                    fail(f"{component['name']} lies within the keep-out of {macro['name']}")
                break
    if intruders > 3:
        fail(f"{intruders} cells in all lie within macro keep-outs")
    narrow = [row for row in rows if row[2] - row[0] < min_row - 1e-3]
    print(f"  {len(rows)} row pieces, narrowest {min(row[2] - row[0] for row in rows):.3f} um")
    if narrow:
        fail(f"{len(narrow)} row pieces are narrower than {min_row} um, such as one at "
             f"({narrow[0][0]:.3f}, {narrow[0][1]:.3f})")

    # Pins on their edges
    print("check_floorplan: pins")
    counts = {edge: 0 for edge in EDGES}
    for pin in pins:
        expected = [edge for edge, prefixes in EDGES.items()
                    if any(pin["name"] == prefix or pin["name"].startswith(prefix + "[") or
                           (prefix.endswith("_") and pin["name"].startswith(prefix)) for prefix in prefixes)]
        if not expected:
            fail(f"pin {pin['name']} has no edge in the plan")
            continue
        edge = expected[0]
        if pin["x"] is None:
            fail(f"pin {pin['name']} is not placed")
            continue
        at = {"west": abs(pin["x"] - die[0]) < 0.2, "east": abs(pin["x"] - die[2]) < 0.2,
              "north": abs(pin["y"] - die[3]) < 0.2}[edge]
        if not at:
            fail(f"pin {pin['name']} at ({pin['x']:.3f}, {pin['y']:.3f}) is not on the {edge} edge")
        elif pin["layer"] not in EDGE_LAYERS[edge]:
            fail(f"pin {pin['name']} is on {pin['layer']}, the {edge} edge takes {' or '.join(EDGE_LAYERS[edge])}")
        else:
            counts[edge] += 1
    print("  " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))
    check_east_order(pins, die)

    # Layers above M7
    print("check_floorplan: routing layers")
    fastroute = (arguments.tech_dir / "fastroute.tcl").read_text()
    named = set(re.findall(r"\bM(\d+)\b", tcl_setting(settings, "MAX_ROUTING_LAYER") + " " + fastroute))
    high = sorted(f"M{number}" for number in named if int(number) > TOP_LAYER)
    print(f"  layers named by the routing settings: {', '.join(sorted('M' + n for n in named))}")
    if high:
        fail(f"routing settings name {', '.join(high)}, above M{TOP_LAYER}")
    wired_high = sorted(layer for layer in wired_layers if layer == "Pad" or int(layer[1:]) > TOP_LAYER)
    if wired_high:
        fail(f"the DEF has wires on {', '.join(wired_high)}")
    return finish()


def finish():
    if failures:
        print(f"check_floorplan: FAILED, {len(failures)} problems")
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
