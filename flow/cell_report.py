#!/usr/bin/env python3
# ============================================================================
# cell_report.py
# Cell, flop and flavour counts of a flat netlist
# ============================================================================
"""Usage: cell_report.py NETLIST.v

Counts the kit cells and macros of a flat structural netlist: all cells, flops
(and whether each has an SDFH twin), clock gates, the SLVT share, and cells
whose instance name places them in a unit of the top (registers keep their
names, so the unit counts cover registers and named cells only).
"""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    masters = Counter()
    units = Counter()
    for line in open(sys.argv[1]):
        match = INSTANCE.match(line)
        if not match:
            continue
        master, name = match.groups()
        if not (re.search(r"_ASAP7_75t_(L|SL|R)$", master) or master.startswith("fakeregfile")):
            continue
        masters[master] += 1
        name = name.lstrip("\\")
        units[name.split(".")[0] if "." in name else "(unnamed logic)"] += 1

    total = sum(masters.values())
    flops = sum(count for master, count in masters.items() if re.match(r"(DFF|SDF)", master))
    twinless = {m: c for m, c in masters.items() if re.match(r"(DFFHQx|DFFL|DFFASR|DHL|DLL)", m)}
    gates = sum(count for master, count in masters.items() if master.startswith("ICG"))
    slvt = sum(count for master, count in masters.items() if master.endswith("_SL"))
    macros = sum(count for master, count in masters.items() if master.startswith("fakeregfile"))

    print(f"cells          {total}")
    print(f"flops          {flops}")
    print(f"clock gates    {gates}")
    print(f"macros         {macros}")
    print(f"slvt share     {100.0 * slvt / total:.1f}%")
    print(f"flops without scan twin {sum(twinless.values())} {twinless if twinless else ''}")
    print("by unit (named cells)")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  {unit:24s} {count}")


if __name__ == "__main__":
    main()
