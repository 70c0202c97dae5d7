#!/usr/bin/env python3
"""Bad cases for the threshold and four-state checks"""

import argparse
import re
from pathlib import Path


# Every RVT logic cell of the routed netlist turned SLVT
def slvt_heavy(netlist, output):
    text = Path(netlist).read_text()
    text, count = re.subn(r"^(\s*(?!FILLER|TAPCELL|DECAP)\w+_ASAP7_75t_)R(\s)", r"\1SL\2", text, flags=re.MULTILINE)
    if count == 0:
        raise SystemExit(f"make_check_cases: no RVT logic cell in {netlist}")
    output.write_text(text)
    return count


# A copy of the RTL whose alu_illegal has no driver
def undriven_illegal(file_list, output):
    root = Path(file_list).resolve().parent.parent
    output.mkdir(parents=True, exist_ok=True)
    sources = [line.strip() for line in Path(file_list).read_text().splitlines()
               if line.strip() and not line.strip().startswith(("#", "//"))]
    copies = []
    changed = 0
    for source in sources:
        text = (root / source).read_text()
        text, count = re.subn(r"^\s*assign\s+alu_illegal\s*=\s*illegal_q\s*;\s*\n", "", text, flags=re.MULTILINE)
        changed += count
        copy = output / Path(source).name
        copy.write_text(text)
        copies.append(str(copy.resolve()))
    if changed != 1:
        raise SystemExit(f"make_check_cases: found {changed} drivers of alu_illegal to remove, not one")
    (output / "files.f").write_text("\n".join(copies) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write a bad case for the threshold and four-state checks.")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist to spoil")
    parser.add_argument("--rtl-list", required=True, help="the RTL file list, relative to the project root")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    netlist = arguments.out / "slvt_heavy.v"
    count = slvt_heavy(arguments.netlist, netlist)
    print(f"make_check_cases: {netlist} ({count} RVT cells made SLVT)")
    folder = arguments.out / "undriven_rtl"
    undriven_illegal(arguments.rtl_list, folder)
    print(f"make_check_cases: {folder / 'files.f'} (alu_illegal left undriven)")


if __name__ == "__main__":
    main()
