#!/usr/bin/env python3
# ============================================================================
# netlist_without_port.py
# Flat netlist copy with one output made internal
# ============================================================================
"""Usage: netlist_without_port.py PORT NETLIST.v > OUT.v

The port leaves the module header and its output declaration becomes a wire
of the same range, so the logic that drives it stays as it is.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    port, path = sys.argv[1], sys.argv[2]
    text = open(path).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        sys.exit(f"{path}: no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"{path}: no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.MULTILINE)
    text, count = declaration.subn(rf"\1wire\2{port};", text)
    if count != 1:
        sys.exit(f"{path}: no single output declaration of {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
