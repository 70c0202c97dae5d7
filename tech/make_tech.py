#!/usr/bin/env python3
"""Seven-layer ASAP7 set-up"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_tech  # noqa: E402

# The cut above M9 and the pad layer go too, since nothing can reach them once
# M8 and M9 are gone, and the router's checker refuses a cut layer without vias.
DROPPED_LAYERS = ("M8", "M9", "V7", "V8", "V9", "Pad")
DROPPED_GDS_NUMBERS = ("75", "80", "85", "90", "95")
TOP_LAYER = "M7"

KIT_FILES = {
    "lef": "lef/asap7_tech_1x_201209.lef",
    "lyt": "KLayout/asap7.lyt",
    "lyp": "KLayout/asap7.lyp",
    "lydrc": "drc/asap7.lydrc",
    "tracks": "openRoad/make_tracks.tcl",
    "rc": "setRC.tcl",
    "fastroute": "fastroute.tcl",
    "config": "config.mk",
}

OUTPUT_NAMES = {
    "lef": "asap7_tech_7m.lef",
    "lyt": "asap7_7m.lyt",
    "lyp": "asap7_7m.lyp",
    "lydrc": "asap7_7m.lydrc",
    "tracks": "make_tracks.tcl",
    "rc": "setRC.tcl",
    "fastroute": "fastroute.tcl",
}

NAME_PATTERN = re.compile(r"\b(" + "|".join(DROPPED_LAYERS) + r")\b")


def names_dropped_layer(text, ignore_case=False):
    flags = re.IGNORECASE if ignore_case else 0
    return re.search(r"\b(" + "|".join(DROPPED_LAYERS) + r")\b", text, flags) is not None


# LEF: drop whole LAYER, VIA and VIARULE blocks
def reduce_lef(text, removed):
    block_start = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
    lines = text.splitlines(keepends=True)
    kept = []
    index = 0
    while index < len(lines):
        match = block_start.match(lines[index])
        if not match:
            kept.append(lines[index])
            index += 1
            continue
        kind, name = match.groups()
        end = index + 1
        while end < len(lines) and not re.match(r"^END\s+" + re.escape(name) + r"\b", lines[end]):
            end += 1
        block = lines[index:end + 1]
        body_layers = {m.group(1) for line in block for m in [re.match(r"^\s*LAYER\s+(\S+)\s*;", line)] if m}
        drop = (kind == "LAYER" and name in DROPPED_LAYERS) or \
            (kind != "LAYER" and body_layers & set(DROPPED_LAYERS))
        if drop:
            removed.append(f"lef: {kind} {name}")
            # Take the blank line after a dropped block with it
            if end + 1 < len(lines) and not lines[end + 1].strip():
                end += 1
        else:
            kept.extend(block)
        index = end + 1
    return "".join(kept)


# KLayout technology: layer map, connectivity, LEF and layer-property paths
def reduce_lyt(text, lef_path, lyp_name, removed):
    def drop_map_entry(match):
        entry = match.group(0)
        removed.append(f"lyt: layer map entry {entry.strip(';')}")
        return ""

    text = re.sub(r"'(?:" + "|".join(DROPPED_LAYERS) + r")(?:\.\w+)? : \d+/\d+';?", drop_map_entry, text)
    text = text.replace(";')", "')")

    kept = []
    for line in text.splitlines(keepends=True):
        tag = re.match(r"\s*<(connection|symbols)>(.*)</\1>", line)
        if tag and names_dropped_layer(tag.group(2)):
            removed.append(f"lyt: {tag.group(1)} {tag.group(2)}")
            continue
        kept.append(line)
    text = "".join(kept)

    text = re.sub(r"<lef-files>.*?</lef-files>", f"<lef-files>{lef_path}</lef-files>", text)
    text = re.sub(r"<layer-properties_file>.*?</layer-properties_file>",
                  f"<layer-properties_file>{lyp_name}</layer-properties_file>", text)
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{Path(lef_path).parent}/</base-path>", text)
    return text


# KLayout layer properties: one entry per GDS layer and datatype
def reduce_lyp(path, removed):
    tree = ElementTree.parse(path)
    root = tree.getroot()
    for properties in list(root.findall("properties")):
        source = properties.findtext("source", "")
        if source.split("/")[0] in DROPPED_GDS_NUMBERS:
            removed.append(f"lyp: {properties.findtext('name', source).strip()}")
            root.remove(properties)
    return ElementTree.tostring(root, encoding="unicode", xml_declaration=True) + "\n"


# DRC deck: rules and layer inputs on the dropped layers
def reduce_lydrc(text, removed):
    symbol_list = re.compile(r":(?:" + "|".join(layer.lower() for layer in DROPPED_LAYERS) + r"),\s*")
    kept = []
    for line in text.splitlines(keepends=True):
        if line.lstrip().startswith("all_drawing") and symbol_list.search(line):
            symbols = " ".join(item.rstrip(", ") for item in symbol_list.findall(line))
            removed.append(f"lydrc: {symbols} from all_drawing")
            kept.append(symbol_list.sub("", line))
            continue
        code = line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""
        comment = line if line.lstrip().startswith("#") else ""
        lowered = re.compile(r"\b(" + "|".join(layer.lower() for layer in DROPPED_LAYERS) + r")\b")
        if lowered.search(code) or NAME_PATTERN.search(comment):
            rule = re.search(r'output\("([^"]+)"', line)
            if rule:
                removed.append(f"lydrc: rule {rule.group(1)}")
            elif comment:
                removed.append(f"lydrc: comment {comment.strip()}")
            else:
                removed.append(f"lydrc: {line.strip()}")
            continue
        kept.append(line)
    return "".join(kept)


def reduce_lines(text, label, removed):
    kept = []
    for line in text.splitlines(keepends=True):
        if NAME_PATTERN.search(line):
            removed.append(f"{label}: {line.strip()}")
            continue
        kept.append(line)
    return "".join(kept)


# Global-route settings with the layer range written out
def reduce_fastroute(text, config_text, removed):
    defaults = dict(re.findall(r"^export\s+(\w+ROUTING_LAYER)\s*\?=\s*(\S+)", config_text, re.MULTILINE))
    order = [f"M{number}" for number in range(1, 10)]

    def layer_value(match):
        name = match.group(1)
        value = defaults.get(name)
        if value is None:
            sys.exit(f"make_tech: config.mk gives no default for {name}")
        if order.index(value) > order.index(TOP_LAYER):
            removed.append(f"fastroute: {name} {value} lowered to {TOP_LAYER}")
            value = TOP_LAYER
        return value

    text = re.sub(r"\$::env\((\w+ROUTING_LAYER)\)", layer_value, text)
    return reduce_lines(text, "fastroute", removed)


def main():
    parser = argparse.ArgumentParser(description="Write the seven-layer ASAP7 technology set-up.")
    parser.add_argument("output", type=Path, help="folder for the reduced files, such as build/tech")
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7",
                        help="ASAP7 platform folder")
    arguments = parser.parse_args()

    kit = arguments.kit.resolve()
    output = arguments.output.resolve()
    output.mkdir(parents=True, exist_ok=True)
    sources = {key: kit / name for key, name in KIT_FILES.items()}
    for key, path in sources.items():
        if not path.is_file():
            sys.exit(f"make_tech: kit file missing: {path}")
    targets = {key: output / name for key, name in OUTPUT_NAMES.items()}
    print(f"make_tech: kit {kit}")
    print(f"make_tech: writing {output}")

    removed = []
    read = {key: path.read_text() for key, path in sources.items() if key != "lyp"}

    # Write each reduced file
    targets["lef"].write_text(reduce_lef(read["lef"], removed))
    targets["lyt"].write_text(reduce_lyt(read["lyt"], str(targets["lef"]), targets["lyp"].name, removed))
    targets["lyp"].write_text(reduce_lyp(sources["lyp"], removed))
    targets["lydrc"].write_text(reduce_lydrc(read["lydrc"], removed))
    targets["tracks"].write_text(reduce_lines(read["tracks"], "make_tracks", removed))
    targets["rc"].write_text(reduce_lines(read["rc"], "setRC", removed))
    targets["fastroute"].write_text(reduce_fastroute(read["fastroute"], read["config"], removed))

    # Print and keep the list of removals
    for item in removed:
        print(f"  removed {item}")
    (output / "removed.txt").write_text("".join(item + "\n" for item in removed))
    print(f"make_tech: {len(removed)} items removed")

    # Check the result
    problems = check_tech.check_folder(output, sources["lef"])
    if problems:
        for problem in problems:
            print(f"make_tech: FAIL {problem}")
        sys.exit(1)
    print("make_tech: self-check passed")


if __name__ == "__main__":
    main()
