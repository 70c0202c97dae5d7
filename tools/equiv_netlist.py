#!/usr/bin/env python3
"""Copy a flat netlist for the equivalence check, with the scan outputs taken off its ports."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        # Drop the port from the module header
        text, count = re.subn(rf"(\(\s*|,\s*)\\?{port}\b\s*(?=[,)])", lambda m: "(" if m[1].startswith("(") else "", text, count=1)
        if not count:
            sys.exit(f"equiv_netlist: port {port} is not in the header of {source}")
        # Turn its declaration into a wire
        text, count = re.subn(rf"\boutput\b(\s*(?:\[[^\]]*\]\s*)?\\?{port}\s*;)", r"wire\1", text, count=1)
        if not count:
            sys.exit(f"equiv_netlist: no output declaration of {port} in {source}")
    text = re.sub(r"\(\s*,", "(", text)
    open(target, "w").write(text)
    print(f"equiv_netlist: {target} written without {' '.join(ports)}")


if __name__ == "__main__":
    main()
