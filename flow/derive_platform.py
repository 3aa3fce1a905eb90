#!/usr/bin/env python3
# ============================================================================
# derive_platform.py
# Seven-layer ASAP7 platform derived from the installed kit
# ============================================================================
"""Copy the installed ASAP7 platform and take M8, M9, V7 and V8 out of it.

The technology LEF loses the four layers and every via or via rule that
names one of them, and with them V9 and the bump layer Pad, which only M9
reached.  Nothing else in it changes.  The other files are edited
only where a tool would stop on a removed layer, or where the GDS merge
could still map a shape onto one.  Every change is written to CHANGES.txt
in the derived platform.

Usage: derive_platform.py KIT_PLATFORM_DIR OUTPUT_DIR
"""

import hashlib
import os
import re
import shutil
import sys

REMOVED_LAYERS = ("M8", "M9", "V7", "V8")

# Layers that only M9 reached: the cut V9 and the bump layer above it. With
# M9 gone no via joins them, and the router refuses a cut layer without a
# via (DRT-0233), so they go too. They hold no shape in any layout.
ORPHANED_LAYERS = ("V9", "Pad")
DROPPED_LAYERS = REMOVED_LAYERS + ORPHANED_LAYERS

# Files that name the removed layers and are not read by the flow
SKIPPED = ("openlane",)


def lef_blocks(text):
    """Split a LEF file into (name, kind, block text) pieces.

    LAYER, VIA and VIARULE blocks are returned with their kind and name.
    Everything between them is returned with kind None, unchanged.
    """
    pattern = re.compile(
        r"^(LAYER|VIA|VIARULE)\s+(\S+)[^\n]*\n.*?^END\s+\2[ \t]*\n",
        re.MULTILINE | re.DOTALL,
    )
    pieces = []
    position = 0
    for match in pattern.finditer(text):
        if match.start() > position:
            pieces.append((None, None, text[position:match.start()]))
        pieces.append((match.group(2), match.group(1), match.group(0)))
        position = match.end()
    pieces.append((None, None, text[position:]))
    return pieces


def names_removed_layer(block):
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", block, re.MULTILINE)
    return [layer for layer in layers if layer in DROPPED_LAYERS]


def derive_tech_lef(path, log):
    with open(path) as handle:
        text = handle.read()
    kept = []
    for name, kind, block in lef_blocks(text):
        if kind == "LAYER" and name in DROPPED_LAYERS:
            reason = " (joined only M9)" if name in ORPHANED_LAYERS else ""
            log.append(f"{os.path.basename(path)}: removed LAYER {name}{reason}")
            continue
        if kind in ("VIA", "VIARULE"):
            named = names_removed_layer(block)
            if named:
                log.append(
                    f"{os.path.basename(path)}: removed {kind} {name} "
                    f"(names {', '.join(named)})"
                )
                continue
        kept.append(block)
    derived = "".join(kept)

    # Only whole blocks may go: the kept text must be the kit's, in order
    check = text
    for piece in kept:
        index = check.find(piece)
        if index < 0:
            sys.exit(f"derive_platform: {path}: kept text differs from the kit")
        check = check[index + len(piece):]
    for layer in DROPPED_LAYERS:
        if re.search(rf"\b{layer}\b", derived):
            sys.exit(f"derive_platform: {path}: {layer} still named after derivation")

    with open(path, "w") as handle:
        handle.write(derived)


def drop_lines(path, pattern, log):
    with open(path) as handle:
        lines = handle.readlines()
    kept = []
    for line in lines:
        if re.search(pattern, line):
            log.append(f"{os.path.relpath(path, ROOT)}: removed line: {line.strip()}")
            continue
        kept.append(line)
    with open(path, "w") as handle:
        handle.writelines(kept)


def derive_klayout_tech(path, log):
    with open(path) as handle:
        text = handle.read()
    layer = "|".join(DROPPED_LAYERS)

    # LEF/DEF layer map entries used by the GDS merge
    entry = re.compile(rf"'(?:{layer})(?:\.LABEL|\.PIN)? : \d+/\d+';?")
    for found in entry.findall(text):
        log.append(f"{os.path.relpath(path, ROOT)}: removed layer map entry {found.rstrip(';')}")
    text = entry.sub("", text)
    text = text.replace(";')", "')")

    # Connectivity used by the extraction of the layout
    connection = re.compile(
        rf"^[ \t]*<connection>[^<]*\b(?:{layer})\b[^<]*</connection>\n", re.MULTILINE
    )
    symbol = re.compile(rf"^[ \t]*<symbols>(?:{layer})='[^']*'</symbols>\n", re.MULTILINE)
    for pattern in (connection, symbol):
        for found in pattern.findall(text):
            log.append(f"{os.path.relpath(path, ROOT)}: removed {found.strip()}")
        text = pattern.sub("", text)

    with open(path, "w") as handle:
        handle.write(text)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def main():
    global ROOT
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    kit, ROOT = sys.argv[1], sys.argv[2]

    # Fresh copy of the kit platform
    if os.path.exists(ROOT):
        shutil.rmtree(ROOT)
    shutil.copytree(kit, ROOT, ignore=shutil.ignore_patterns(*SKIPPED))
    log = [f"kit: {os.path.realpath(kit)}"]
    for skipped in SKIPPED:
        log.append(f"{skipped}/: not copied (not read by the flow)")

    # Technology LEF
    tech_lef = os.path.join(ROOT, "lef", "asap7_tech_1x_201209.lef")
    before = digest(tech_lef)
    derive_tech_lef(tech_lef, log)
    log.append(f"lef/asap7_tech_1x_201209.lef: sha256 {before} -> {digest(tech_lef)}")

    # Routing tracks and RC values that name the removed layers
    drop_lines(os.path.join(ROOT, "openRoad", "make_tracks.tcl"), r"make_tracks\s+(M8|M9|Pad)\b", log)
    drop_lines(os.path.join(ROOT, "setRC.tcl"), r"-(layer|via)\s+(M8|M9|V7|V8|V9|Pad)\b", log)

    # KLayout technology for the GDS merge
    derive_klayout_tech(os.path.join(ROOT, "KLayout", "asap7.lyt"), log)

    # The layer properties (display only) and the DRC deck stay as in the kit
    log.append("KLayout/asap7.lyp: unchanged (display only)")
    log.append("drc/asap7.lydrc: unchanged (its M8, M9, V7 and V8 rules find no shapes)")

    # No other file of the copy may still name a removed layer for a tool
    for folder, _, files in os.walk(ROOT):
        for name in files:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, ROOT)
            if relative.startswith(("lib", "gds", "drc", "KLayout/asap7.lyp")) or name.endswith(".gz"):
                continue
            with open(path, errors="replace") as handle:
                text = handle.read()
            for layer in DROPPED_LAYERS:
                if re.search(rf"\bLAYER\s+{layer}\b|make_tracks\s+{layer}\b|-via\s+{layer}\b|'{layer} :", text):
                    sys.exit(f"derive_platform: {relative} still names {layer}")

    with open(os.path.join(ROOT, "CHANGES.txt"), "w") as handle:
        handle.write("\n".join(log) + "\n")
    print("\n".join(log))


if __name__ == "__main__":
    main()
