#!/usr/bin/env python3
# ============================================================================
# check_mask_changes.py
# Mask-by-mask XOR of two GDS layouts
# ============================================================================

import argparse
import itertools
import os
import re
import sys

from check_layers import LayerMapError, read_layer_map

SHOWN = 5


def fail(text):
    print(f"error: {text}")
    print("FAIL masks: the check could not run")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

def label(key, names):
    return names.get(key, f"{key[0]}/{key[1]}")


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_layout(db, path):
    if not os.path.isfile(path):
        fail(f"no such file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{path} holds {len(tops)} top cells, not one")
    return layout, tops[0]


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


def polygon_counts(layout, top, keys):
    # Flat polygon count per layer from placements times shapes per cell;
    # text labels are not mask geometry, so they are left out
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = placed.get(index, 0)
        if times == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placed[child] = placed.get(child, 0) + times * instance.cell_inst.size()

    counts = {}
    for key, layer_index in keys.items():
        total = 0
        for index, times in placed.items():
            shapes = layout.cell(index).shapes(layer_index)
            if shapes.is_empty():
                continue
            texts = sum(1 for _ in shapes.each(shapes.STexts))
            total += times * (shapes.size() - texts)
        counts[key] = total
    return counts


# ----------------------------------------------------------------------------
# Hierarchical differences
# ----------------------------------------------------------------------------

def placements(db, layout, top, cell_index, cache):
    if cell_index == top.cell_index():
        return [db.ICplxTrans()]
    if cell_index not in cache:
        found = []
        walk = db.RecursiveInstanceIterator(layout, top)
        walk.targets = [cell_index]
        while not walk.at_end():
            found.append(walk.trans() * walk.inst_trans())
            walk.next()
        cache[cell_index] = found
    return cache[cell_index]


def changed_windows(db, sides, all_keys):
    # Every flat shape that is not common to both layouts comes from a shape
    # or instance that LayoutDiff reports in one cell only.  The boxes of
    # those items, taken through every placement of their cell, bound the
    # XOR exactly, so the flat comparison is needed inside them alone.
    state = {}
    items = []
    texts = {}

    def begin_cell(cell_a, cell_b):
        state["cells"] = (cell_a, cell_b)

    def begin_layer(info, index_a, index_b):
        state["key"] = (info.layer, info.datatype)

    def shape_only(side):
        def record(shape, property_id):
            items.append((side, state["cells"][side], state["key"], shape.bbox()))
        return record

    def instance_only(side):
        def record(instance, property_id):
            items.append((side, state["cells"][side], None, instance.dup()))
        return record

    def text_only(side):
        def record(text, property_id):
            texts[state["key"]] = texts.get(state["key"], 0) + 1
        return record

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for side, suffix in ((0, "a"), (1, "b")):
        for kind in ("polygon", "box", "path", "edge"):
            setattr(diff, f"on_{kind}_in_{suffix}_only", shape_only(side))
        setattr(diff, f"on_instance_in_{suffix}_only", instance_only(side))
        setattr(diff, f"on_text_in_{suffix}_only", text_only(side))
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(sides[0][1], sides[1][1], flags)

    # Boxes in top cell coordinates
    windows = {}
    cache = ({}, {})
    for side, cell, key, item in items:
        # A cell held by one layout alone is covered by its instances above
        if cell is None:
            continue
        layout, top, keys = sides[side]
        if key is None:
            local = []
            for instance_key in all_keys:
                if instance_key in keys:
                    box = item.bbox(layout, keys[instance_key])
                    if not box.empty():
                        local.append((instance_key, box))
        else:
            local = [(key, item)]
        for trans in placements(db, layout, top, cell.cell_index(), cache[side]):
            for local_key, box in local:
                windows.setdefault(local_key, []).append(box.transformed(trans))
    return windows, len(items), texts


# ----------------------------------------------------------------------------
# XOR inside the windows
# ----------------------------------------------------------------------------

def flat_part(db, layout, top, keys, key, window, scale):
    if key not in keys:
        return db.Region()
    search = window.transformed(scale.inverted())
    shapes = db.RecursiveShapeIterator(layout, top, keys[key], search, False)
    return db.Region(shapes, scale) & window


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare two GDS layouts mask by mask and fail on a change "
                                                 "to a layer that may not change.")
    parser.add_argument("--before", required=True, help="layout before the change")
    parser.add_argument("--after", required=True, help="layout after the change")
    parser.add_argument("--layer-map", required=True, help="the installed kit's KLayout technology (.lyt)")
    parser.add_argument("--allowed", nargs="*", default=[],
                        help="layers that may change, by map name (M2) or number (20/0)")
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout Python module is missing")

    try:
        names = read_layer_map(arguments.layer_map)
    except LayerMapError as error:
        fail(str(error))
    numbers = {name: key for key, name in names.items()}
    allowed = set()
    for entry in arguments.allowed:
        match = re.fullmatch(r"(\d+)/(\d+)", entry)
        if match:
            allowed.add((int(match.group(1)), int(match.group(2))))
        elif entry in numbers:
            allowed.add(numbers[entry])
        else:
            fail(f"--allowed names {entry}, which the layer map {arguments.layer_map} does not hold")

    before, before_top = read_layout(db, arguments.before)
    after, after_top = read_layout(db, arguments.after)
    dbu = before.dbu
    before_keys = layer_keys(before)
    after_keys = layer_keys(after)

    # Map entries plus every layer/datatype found in either stream, so that
    # a change on an unmapped base layer is not missed
    all_keys = sorted(set(names) | set(before_keys) | set(after_keys))

    # Top cells
    problems = []
    if before_top.name != after_top.name:
        problems.append(f"top cell {before_top.name} became {after_top.name}")
    before_box = before_top.dbbox()
    after_box = after_top.dbbox()
    if before_box != after_box:
        problems.append(f"top cell bounding box {before_box} became {after_box} um")

    # Windows of change
    sides = ((before, before_top, before_keys), (after, after_top, after_keys))
    if abs(after.dbu - dbu) > 1e-12:
        # Hierarchical differences mean nothing across database units
        whole = before_top.bbox() + after_top.bbox().transformed(db.ICplxTrans(after.dbu / dbu))
        windows = {key: [whole] for key in all_keys}
        texts = {}
        summary = f"database units differ ({dbu} and {after.dbu} um), so every layer is compared flat"
    else:
        windows, differences, texts = changed_windows(db, sides, all_keys)
        summary = (f"{differences} shapes and instances differ between the hierarchies, "
                   f"XOR taken flat inside their boxes on {len(windows)} layer/datatypes")
    scale = db.ICplxTrans(after.dbu / dbu)

    before_counts = polygon_counts(before, before_top, before_keys)
    after_counts = polygon_counts(after, after_top, after_keys)

    print(f"before {arguments.before}, top cell {before_top.name}, {before_box} um")
    print(f"after  {arguments.after}, top cell {after_top.name}, {after_box} um")
    print(summary)
    print()
    print("Flat polygons per layer/datatype, text labels left out:")
    print(f"{'layer':<12} {'gds':>7}  {'before':>10} {'after':>10} {'xor':>7} {'xor um2':>12}  may change")

    changed = []
    misses = []
    empty = []
    for key in all_keys:
        xor = db.Region()
        if key in windows:
            window = db.Region()
            for box in windows[key]:
                window.insert(box)
            window.merge()
            before_part = flat_part(db, before, before_top, before_keys, key, window, db.ICplxTrans())
            after_part = flat_part(db, after, after_top, after_keys, key, window, scale)
            xor = before_part ^ after_part
        count = xor.count()
        area = xor.area() * dbu * dbu
        may = key in allowed
        mark = "yes" if may else "no"
        if count:
            changed.append(key)
            if not may:
                mark = "no   FAIL"
                misses.append((key, xor))
        if not (count or before_counts.get(key) or after_counts.get(key)):
            empty.append(label(key, names))
            continue
        print(f"{names.get(key, '-'):<12} {key[0]:>3}/{key[1]:<3}  {before_counts.get(key, 0):>10} "
              f"{after_counts.get(key, 0):>10} {count:>7} {area:>12.4f}  {mark}")
    if empty:
        print(f"no polygon in either layout: {', '.join(empty)}")

    print()
    for key, xor in misses:
        print(f"{label(key, names)} {key[0]}/{key[1]}, boxes of XOR polygons in um:")
        for polygon in itertools.islice(xor.each(), SHOWN):
            print(f"  {polygon.bbox().to_dtype(dbu)}")
        if xor.count() > SHOWN:
            print(f"  and {xor.count() - SHOWN} more")
    for key in sorted(texts):
        print(f"note: {texts[key]} text labels differ on {label(key, names)} {key[0]}/{key[1]}, "
              f"which are not mask geometry")

    # Two layers are joined by 'and' alone, so the line can be matched in a make call
    if misses:
        shown = [f"{label(key, names)} ({key[0]}/{key[1]})" for key, _ in misses]
        if len(shown) > 1:
            shown[-2:] = [f"{shown[-2]} and {shown[-1]}"]
        problems.insert(0, f"{', '.join(shown)} changed and may not")
    if problems:
        print(f"FAIL masks: {'; '.join(problems)}")
        return 1
    if changed:
        print(f"PASS masks: only {' '.join(label(key, names) for key in changed)} changed, all allowed")
    else:
        print("PASS masks: no layer changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
