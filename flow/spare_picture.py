#!/usr/bin/env python3
# ============================================================================
# spare_picture.py
# Picture of a layout with its spare cells marked
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--used", help="cells to mark apart, a name a line")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = master_sizes(args.lef)
    used = set()
    if args.used:
        used = {line.strip() for line in open(args.used) if line.strip()}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vpu")
    layers = {kind: layout.layer(number, 0) for number, kind in
              enumerate(["outline", "cells", "fill", "macros", "spares", "used"], start=1)}

    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    units = 1000
    inside = False
    counts = {}
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(layers["outline"]).insert(db.Box(*numbers[:4]))
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
            if name in used:
                kind = "used"
            elif name.startswith(args.prefix):
                kind = "spares"
            elif master.startswith("fakeregfile"):
                kind = "macros"
            elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
                kind = "fill"
            else:
                kind = "cells"
            counts[kind] = counts.get(kind, 0) + 1
            if kind in ("spares", "used"):
                # Enlarged, so that a 2 um cluster shows at this scale
                box = box.enlarged(600, 600)
            top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    # Dither pattern 0 fills, 1 leaves hollow
    colours = {"outline": (0x000000, 1), "cells": (0xb0b0b0, 0), "fill": (0xeeeeee, 0),
               "macros": (0xd9c36a, 0), "spares": (0xd01010, 0), "used": (0x1040d0, 0)}
    view.clear_layers()
    for kind, (colour, pattern) in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[kind] + 1}/0"
        properties.source_layer_index = layers[kind]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * top.bbox().height() / top.bbox().width())
    view.save_image(args.out, args.width, height)
    print("picture: " + ", ".join(f"{counts.get(kind, 0)} {kind}" for kind in ("cells", "macros", "spares", "used"))
          + f" in {args.out}")


if __name__ == "__main__":
    main()
