#!/usr/bin/env python3
# ============================================================================
# check_vt.py
# Cell count by threshold flavour, SLVT share limit
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter

LIMIT_PCT = 25.0
FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"), ("SRAM", "SRAM"))
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = (("FILLER", "fill"), ("TAPCELL", "tap"), ("DECAP", "decap"))
VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
                    "parameter", "localparam", "defparam", "integer", "genvar", "specify", "initial", "always"}


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Netlist and DEF
# ----------------------------------------------------------------------------

def masters_in_verilog(path):
    # Leaf instances of the top module, expanded through any hierarchy
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        instances = Counter()
        for statement in match.group(2).split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                             statement, re.S)
            if found and found.group(1) not in VERILOG_KEYWORDS:
                instances[found.group(1)] += 1
        modules[match.group(1)] = instances
    if not modules:
        raise CannotRun(f"no module in {path}")
    used = {name for instances in modules.values() for name in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top modules ({', '.join(tops[:5])}), not one")

    counts = Counter()

    def expand(name, times, depth):
        if depth > 64:
            raise CannotRun(f"module {name} instantiates itself")
        for master, count in modules[name].items():
            if master in modules:
                expand(master, times * count, depth + 1)
            else:
                counts[master] += times * count

    expand(tops[0], 1, 0)
    return tops[0], counts


def masters_in_def(path):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise CannotRun(f"no COMPONENTS in {path}")
    counts = Counter()
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            counts[words[2]] += 1
    if sum(counts.values()) != int(section.group(1)):
        raise CannotRun(f"{path} declares {section.group(1)} components but lists {sum(counts.values())}")
    return design.group(1) if design else "?", counts


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def classify(master):
    match = CELL_NAME.match(master)
    if not match:
        return "macro"
    for prefix, kind in PHYSICAL:
        if match.group(1).startswith(prefix):
            return kind
    return dict(FLAVOURS)[match.group(2)]


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold flavour and fail on too many SLVT cells.")
    parser.add_argument("design", help="gate-level Verilog (.v, .v.gz) or DEF (.def, .def.gz)")
    arguments = parser.parse_args()

    try:
        if re.search(r"\.def(\.gz)?$", arguments.design):
            top, masters = masters_in_def(arguments.design)
        else:
            top, masters = masters_in_verilog(arguments.design)
    except CannotRun as error:
        print(f"error: {error}")
        print("FAIL vt: the check could not run")
        return 2

    classes = Counter()
    macros = Counter()
    for master, count in masters.items():
        kind = classify(master)
        classes[kind] += count
        if kind == "macro":
            macros[master] += count
    counted = sum(classes[name] for _, name in FLAVOURS)

    print(f"cells of {top} in {arguments.design}")
    print("counted: standard cells of every flavour, fill, tap and decap cells and macros left out")
    print(f"{'class':<8} {'cells':>8} {'share %':>8}")
    for _, name in FLAVOURS:
        share = 100.0 * classes[name] / counted if counted else 0.0
        print(f"{name:<8} {classes[name]:>8} {share:>8.1f}")
    print(f"{'counted':<8} {counted:>8}")
    print("left out:")
    for _, name in PHYSICAL:
        print(f"{name:<8} {classes[name]:>8}")
    for master, count in sorted(macros.items()):
        print(f"{'macro':<8} {count:>8}  {master}")

    if counted == 0:
        print("FAIL vt: no standard cell found, so the share cannot be measured")
        return 2
    share = 100.0 * classes["SLVT"] / counted
    if share > LIMIT_PCT:
        print(f"FAIL vt: SLVT is {share:.1f}% of {counted} cells, over {LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS vt: SLVT is {share:.1f}% of {counted} cells, at most {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
