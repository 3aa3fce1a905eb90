#!/usr/bin/env python3
# ============================================================================
# check_view_abstract.py
# Abstract LEF's outline and pins against the routed DEF
# ============================================================================

import argparse
import re
import sys

# Orientation transforms of a DEF pin's shapes about its placement point
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------

def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.MULTILINE)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        raise CannotRun(f"{path} lacks UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    outline = (min(xs), min(ys), max(xs), max(ys))

    pins = {}
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    for statement in statements:
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise CannotRun(f"{path}: cannot read the pin statement {statement[:80]!r}")
        name = match.group(1)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        shapes = []
        # Each PORT, or the pin itself, has shapes and one placement
        for port in re.split(r"\+\s*PORT\b", statement):
            boxes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                               r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if boxes and not place:
                raise CannotRun(f"{path}: pin {name} has shapes but no placement")
            if not boxes:
                continue
            x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ORIENTS:
                raise CannotRun(f"{path}: pin {name} has the orientation {orient}")
            for layer, *corners in boxes:
                a = ORIENTS[orient](int(corners[0]), int(corners[1]))
                b = ORIENTS[orient](int(corners[2]), int(corners[3]))
                shapes.append((layer, min(a[0], b[0]) + x0, min(a[1], b[1]) + y0,
                               max(a[0], b[0]) + x0, max(a[1], b[1]) + y0))
        if re.search(r"\+\s*POLYGON", statement):
            raise CannotRun(f"{path}: pin {name} has a polygon, which this check does not read")
        pins[name] = (direction.group(1) if direction else "", shapes)
    if len(pins) != int(section.group(1)):
        raise CannotRun(f"{path} declares {section.group(1)} pins and holds {len(pins)}")
    return scale, outline, pins


# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

def read_lef(path, scale):
    text = read_text(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL)
    if len(macros) != 1:
        raise CannotRun(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.MULTILINE)
    if not size:
        raise CannotRun(f"{path}: macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.MULTILINE)
    shift = (0, 0)
    if origin:
        shift = (round(float(origin.group(1)) * scale), round(float(origin.group(2)) * scale))

    def dbu(value):
        return round(float(value) * scale)

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.MULTILINE)
        if re.search(r"^\s*POLYGON\b", pin_body, re.MULTILINE):
            raise CannotRun(f"{path}: pin {pin} has a polygon, which this check does not read")
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = words[2:6] if words[1] == "MASK" else words[1:5]
                if layer is None or len(numbers) != 4:
                    raise CannotRun(f"{path}: pin {pin} has a RECT that this check cannot read: {line.strip()!r}")
                x1, y1, x2, y2 = (dbu(number) for number in numbers)
                shapes.append((layer, min(x1, x2) + shift[0], min(y1, y2) + shift[1],
                               max(x1, x2) + shift[0], max(y1, y2) + shift[1]))
        pins[pin] = (direction.group(1) if direction else "", shapes)
    return name, (dbu(size.group(1)), dbu(size.group(2))), pins


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def sides(shapes, outline):
    # The outline edges that a pin's shapes touch
    left, bottom, right, top = outline
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= left:
            found.add("west")
        if x2 >= right:
            found.add("east")
        if y1 <= bottom:
            found.add("south")
        if y2 >= top:
            found.add("north")
    return found or {"inside"}


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract's outline and pins with the routed DEF.")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF that the abstract was written from")
    arguments = parser.parse_args()

    try:
        scale, outline, layout_pins = read_def(arguments.layout)
        name, size, abstract_pins = read_lef(arguments.lef, scale)
    except CannotRun as error:
        print(f"error: {error}")
        print("FAIL abstract: the check could not run")
        return 2

    misses = []
    width, height = outline[2] - outline[0], outline[3] - outline[1]
    print(f"outline: layout {width / scale:g} x {height / scale:g} um, abstract {name} "
          f"{size[0] / scale:g} x {size[1] / scale:g} um")
    if size != (width, height):
        misses.append("the abstract's SIZE differs from the layout's die area")
    if not abstract_pins:
        misses.append("the abstract has no pin")

    # Pins moved to the die's origin, as the abstract has them
    moved = {}
    for pin, (direction, shapes) in layout_pins.items():
        moved[pin] = (direction, [(layer, x1 - outline[0], y1 - outline[1], x2 - outline[0], y2 - outline[1])
                                  for layer, x1, y1, x2, y2 in shapes])
    box = (0, 0, width, height)

    count = {}
    for pin in sorted(set(moved) | set(abstract_pins)):
        if pin not in abstract_pins:
            misses.append(f"{pin} is a pin of the layout but not of the abstract")
            continue
        if pin not in moved:
            misses.append(f"{pin} is a pin of the abstract but not of the layout")
            continue
        layout_direction, layout_shapes = moved[pin]
        abstract_direction, abstract_shapes = abstract_pins[pin]
        layout_sides, abstract_sides = sides(layout_shapes, box), sides(abstract_shapes, box)
        layout_layers = sorted({shape[0] for shape in layout_shapes})
        abstract_layers = sorted({shape[0] for shape in abstract_shapes})
        for side in sorted(layout_sides):
            for layer in layout_layers:
                key = (side, layer)
                count[key] = count.get(key, [0, 0])
                count[key][0] += 1
        for side in sorted(abstract_sides):
            for layer in abstract_layers:
                key = (side, layer)
                count[key] = count.get(key, [0, 0])
                count[key][1] += 1
        if layout_direction != abstract_direction:
            misses.append(f"{pin} is {layout_direction} in the layout and {abstract_direction} in the abstract")
        if layout_sides != abstract_sides:
            misses.append(f"{pin} is on the {'/'.join(sorted(layout_sides))} edge in the layout "
                          f"and on the {'/'.join(sorted(abstract_sides))} edge in the abstract")
        elif layout_layers != abstract_layers:
            misses.append(f"{pin} is on {'/'.join(layout_layers)} in the layout "
                          f"and on {'/'.join(abstract_layers) or 'no layer'} in the abstract")
        elif sorted(layout_shapes) != sorted(abstract_shapes):
            misses.append(f"{pin} has other shapes in the abstract than in the layout")

    print(f"{'edge':<8} {'layer':<6} {'layout pins':>12} {'abstract pins':>14}")
    for (side, layer), (in_layout, in_abstract) in sorted(count.items()):
        print(f"{side:<8} {layer:<6} {in_layout:>12} {in_abstract:>14}")
    for miss in misses[:40]:
        print(f"  {miss}")
    if len(misses) > 40:
        print(f"  and {len(misses) - 40} more")
    if misses:
        print(f"FAIL abstract: {len(misses)} differences between the abstract and the layout")
        return 1
    print(f"PASS abstract: outline and {len(abstract_pins)} pins with their edges, layers and shapes "
          f"as in the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
