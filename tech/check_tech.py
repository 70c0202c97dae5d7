#!/usr/bin/env python3
"""Seven-layer set-up check"""

import argparse
import os
import re
import sys
from pathlib import Path

DROPPED_LAYERS = ("M8", "M9", "V7", "V8", "V9", "Pad")
DROPPED_GDS_NUMBERS = ("75", "80", "85", "90", "95")

FILES = {
    "lef": "asap7_tech_7m.lef",
    "lyt": "asap7_7m.lyt",
    "lyp": "asap7_7m.lyp",
    "lydrc": "asap7_7m.lydrc",
    "tracks": "make_tracks.tcl",
    "rc": "setRC.tcl",
    "fastroute": "fastroute.tcl",
}


def lef_layers(text):
    return re.findall(r"^LAYER\s+(\S+)", text, re.MULTILINE)


def names(text, ignore_case=False):
    flags = re.IGNORECASE if ignore_case else 0
    return sorted(set(re.findall(r"\b(" + "|".join(DROPPED_LAYERS) + r")\b", text, flags)))


def check_lef(path, kit_lef):
    problems = []
    text = path.read_text()
    left = names(re.sub(r"#.*", "", text))
    if left:
        problems.append(f"{path.name} still names {', '.join(left)}")
    expected = [layer for layer in lef_layers(kit_lef.read_text()) if layer not in DROPPED_LAYERS]
    found = lef_layers(text)
    missing = [layer for layer in expected if layer not in found]
    if missing:
        problems.append(f"{path.name} lacks layers {', '.join(missing)}")
    if [layer for layer in found if layer in expected] != [layer for layer in expected if layer in found]:
        problems.append(f"{path.name} has its layers out of order: {' '.join(found)}")
    print(f"check_tech: {path.name}: {len(found)} layers, {' '.join(found)}")
    return problems


def check_folder(folder, kit_lef):
    folder = Path(folder)
    problems = []
    for key, name in FILES.items():
        if not (folder / name).is_file():
            problems.append(f"{name} missing in {folder}")
    if problems:
        return problems

    problems += check_lef(folder / FILES["lef"], kit_lef)

    # Names of the dropped layers in the other files
    for key in ("lyt", "tracks", "rc", "fastroute"):
        left = names((folder / FILES[key]).read_text())
        if left:
            problems.append(f"{FILES[key]} still names {', '.join(left)}")
        print(f"check_tech: {FILES[key]}: {'names ' + ', '.join(left) if left else 'clean'}")
    deck = (folder / FILES["lydrc"]).read_text()
    left = names(deck, ignore_case=True)
    if left:
        problems.append(f"{FILES['lydrc']} still names {', '.join(left)}")
    print(f"check_tech: {FILES['lydrc']}: {'names ' + ', '.join(left) if left else 'clean'}")

    # GDS layer numbers in the layer map and layer properties
    for key in ("lyt", "lyp"):
        text = (folder / FILES[key]).read_text()
        numbers = sorted(set(re.findall(r"\b(" + "|".join(DROPPED_GDS_NUMBERS) + r")/\d+", text)))
        if numbers:
            problems.append(f"{FILES[key]} still maps GDS layers {', '.join(numbers)}")

    # Routing and supply settings end at M7
    tracks = (folder / FILES["tracks"]).read_text()
    for layer in [f"M{number}" for number in range(1, 8)]:
        if not re.search(rf"^make_tracks {layer}\b", tracks, re.MULTILINE):
            problems.append(f"{FILES['tracks']} has no tracks on {layer}")
    fastroute = (folder / FILES["fastroute"]).read_text()
    if "$::env" in fastroute:
        problems.append(f"{FILES['fastroute']} still reads environment variables")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check the seven-layer set-up, or one technology LEF.")
    parser.add_argument("folder", nargs="?", type=Path, default=Path("build/tech"))
    parser.add_argument("--lef", type=Path, help="check this technology LEF alone")
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    arguments = parser.parse_args()
    kit_lef = arguments.kit / "lef/asap7_tech_1x_201209.lef"

    if arguments.lef:
        print(f"check_tech: checking {arguments.lef}")
        problems = check_lef(arguments.lef, kit_lef)
    else:
        print(f"check_tech: checking {arguments.folder}")
        problems = check_folder(arguments.folder, kit_lef)
    for problem in problems:
        print(f"check_tech: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("check_tech: passed")


if __name__ == "__main__":
    main()
