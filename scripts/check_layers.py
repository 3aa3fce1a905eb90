#!/usr/bin/env python3
# ============================================================================
# check_layers.py
# Shapes per layer in a GDS, none above M7
# ============================================================================

import argparse
import re
import sys

FORBIDDEN = ("M8", "M9", "V7", "V8")


def fail(text):
    print(f"error: {text}")
    print("FAIL layers: the check could not run")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

class LayerMapError(Exception):
    pass


def read_layer_map(path):
    # Entries of the KLayout technology's map, such as 'M8.PIN : 80/251'
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LayerMapError(f"cannot read the layer map {path}: {error}")
    entries = re.findall(r"'\s*([A-Za-z][A-Za-z0-9_.]*)\s*:\s*(\d+)\s*/\s*(\d+)\s*'", text)
    if not entries:
        raise LayerMapError(f"no layer map entries in {path}")
    return {(int(layer), int(datatype)): name for name, layer, datatype in entries}


# ----------------------------------------------------------------------------
# Shape counts
# ----------------------------------------------------------------------------

def placements(layout):
    # How often each cell is placed under the top cells, arrays counted in full
    count = {cell.cell_index(): 0 for cell in layout.each_cell()}
    for cell in layout.top_cells():
        count[cell.cell_index()] = 1
    for index in layout.each_cell_top_down():
        if count[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] += count[index] * instance.cell_inst.size()
    return count


def shape_counts(layout):
    # Per (layer, datatype): shapes in the flattened top cells, and the cells
    # that hold any, placed or not
    count = placements(layout)
    flat = {}
    holders = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = (info.layer, info.datatype)
        total = 0
        for cell in layout.each_cell():
            size = cell.shapes(layer_index).size()
            if size:
                total += size * count[cell.cell_index()]
                holders.setdefault(key, []).append(cell.name)
        flat[key] = flat.get(key, 0) + total
    return flat, holders


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count shapes per layer in a GDS and fail on any above M7.")
    parser.add_argument("--gds", required=True, help="layout to check (GDS, or any stream KLayout reads)")
    parser.add_argument("--layer-map", required=True,
                        help="the installed kit's KLayout technology (.lyt), which still names M8 and M9")
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout Python module is missing")

    try:
        names = read_layer_map(arguments.layer_map)
    except LayerMapError as error:
        fail(str(error))
    forbidden_numbers = {}
    for (layer, datatype), name in names.items():
        base = name.split(".", 1)[0]
        if base in FORBIDDEN:
            forbidden_numbers.setdefault(layer, set()).add(base)
    missing = [name for name in FORBIDDEN if not any(name in found for found in forbidden_numbers.values())]
    if missing:
        fail(f"the layer map {arguments.layer_map} does not name {', '.join(missing)}")

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        fail(f"cannot read {arguments.gds}: {error}")
    if not list(layout.top_cells()):
        fail(f"{arguments.gds} holds no cell")

    flat, holders = shape_counts(layout)

    # Any datatype on a layer number of M8, M9, V7 or V8 counts
    tops = [cell.name for cell in layout.top_cells()]
    shown = ", ".join(tops[:3]) + (f" and {len(tops) - 3} more" if len(tops) > 3 else "")
    print(f"layers of {arguments.gds}, top cell {shown}")
    print(f"{'layer':<12} {'gds':>8} {'shapes':>12}")
    misses = []
    for key in sorted(flat):
        layer, datatype = key
        name = names.get(key)
        if name is None:
            name = "/".join(sorted(forbidden_numbers.get(layer, {"-"})))
        mark = ""
        if layer in forbidden_numbers and key in holders:
            mark = "  forbidden"
            misses.append((name, key))
        print(f"{name:<12} {layer:>4}/{datatype:<3} {flat[key]:>12}{mark}")

    print(f"forbidden: {', '.join(FORBIDDEN)} (GDS layers {', '.join(str(n) for n in sorted(forbidden_numbers))}, any datatype)")
    for name, key in misses:
        cells = holders[key]
        shown = ", ".join(cells[:5]) + (f" and {len(cells) - 5} more" if len(cells) > 5 else "")
        print(f"  {name} {key[0]}/{key[1]} in {shown}")
    if misses:
        print(f"FAIL layers: shapes on {len(misses)} forbidden layer/datatype pairs")
        return 1
    print("PASS layers: no shape on M8, M9, V7 or V8")
    return 0


if __name__ == "__main__":
    sys.exit(main())
