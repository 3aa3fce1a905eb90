#!/usr/bin/env python3
# ============================================================================
# check_tracks.py
# Share of M6 and M7 tracks taken by supply straps
# ============================================================================

import argparse
import re
import sys

LAYERS = ("M6", "M7")
LIMIT_PCT = 20.0


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

class Layer:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.pitch = None
        self.offset = None
        self.width = None
        self.spacing = None
        self.table_lengths = []
        self.table_rows = []

    def spacing_beside(self, strap_width):
        # The table's row for the strap's width at the longest parallel run,
        # since a strap runs beside a track for its whole length
        if self.table_rows:
            rows = [row for row in self.table_rows if row[0] <= strap_width + 1e-9]
            if rows:
                return max(rows, key=lambda row: row[0])[1][-1]
        if self.spacing is None:
            raise CannotRun(f"the LEF gives {self.name} no spacing")
        return self.spacing


def read_lef_layers(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read the technology LEF {path}: {error}")

    # Quoted properties hold rules of their own, which are not read here
    text = re.sub(r'"[^"]*"', " ", text)
    text = re.sub(r"#[^\n]*", " ", text)
    layers = {}
    for match in re.finditer(r"\bLAYER\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
        layer = Layer(match.group(1))
        for statement in match.group(2).split(";"):
            words = statement.split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "DIRECTION":
                    layer.direction = words[1]
                elif key == "PITCH":
                    layer.pitch = float(words[1])
                elif key == "OFFSET":
                    layer.offset = float(words[1])
                elif key == "WIDTH" and len(words) == 2:
                    layer.width = float(words[1])
                elif key == "SPACING" and len(words) == 2 and layer.spacing is None:
                    layer.spacing = float(words[1])
                elif key == "SPACINGTABLE" and "PARALLELRUNLENGTH" in words:
                    read_spacing_table(layer, words)
            except (IndexError, ValueError):
                raise CannotRun(f"cannot read '{' '.join(words)}' of layer {layer.name} in {path}")
        layers[layer.name] = layer
    return layers


def read_spacing_table(layer, words):
    start = words.index("PARALLELRUNLENGTH") + 1
    index = start
    while index < len(words) and words[index] != "WIDTH":
        layer.table_lengths.append(float(words[index]))
        index += 1
    columns = len(layer.table_lengths)
    while index < len(words):
        if words[index] != "WIDTH":
            raise ValueError
        values = [float(word) for word in words[index + 1:index + 2 + columns]]
        layer.table_rows.append((values[0], values[1:]))
        index += 2 + columns


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_statements(path):
    # Statements end with ';'; section ends carry none
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read the DEF {path}: {error}")
    buffer = []
    with handle:
        for line in handle:
            words = line.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "END" and not buffer:
                yield words
                continue
            for word in words:
                if word == ";":
                    yield buffer
                    buffer = []
                else:
                    buffer.append(word)
    if buffer:
        yield buffer


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.tracks = {}
        self.wires = {}
        self.supply_nets = []


def read_def(path):
    design = Design()
    section = None
    for words in def_statements(path):
        if not words:
            continue
        head = words[0]
        if head == "END":
            section = None
            continue
        if section == "SPECIALNETS":
            if head == "-":
                read_special_net(design, words)
            continue
        if section is not None:
            continue
        if head == "UNITS":
            design.units = float(words[3])
        elif head == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif head == "TRACKS":
            # TRACKS Y start DO count STEP step LAYER name: tracks along x
            axis, start, count, step = words[1], float(words[2]), int(words[4]), float(words[6])
            for name in words[words.index("LAYER") + 1:]:
                design.tracks.setdefault((name, axis), (start, count, step))
        elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS",
                      "GROUPS", "FILLS", "NONDEFAULTRULES", "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS",
                      "PINPROPERTIES", "SLOTS", "GCELLGRID") and len(words) <= 2:
            section = head
    if design.units is None or design.die is None:
        raise CannotRun(f"{path} has no UNITS or no DIEAREA")
    return design


def read_special_net(design, words):
    name = words[1].replace("\\", "")
    uses = [words[index + 1] for index, word in enumerate(words[:-1]) if word == "USE" and words[index - 1] == "+"]
    if not any(use in ("POWER", "GROUND") for use in uses):
        return
    design.supply_nets.append(name)
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 2
                if keyword == "SHIELD":
                    index += 1
                index = read_wiring(design, name, words, index)
                continue
            if keyword in ("RECT", "POLYGON"):
                layer = words[index + 2]
                index += 3
                if words[index:index + 2] == ["+", "MASK"]:
                    index += 3
            if keyword == "RECT":
                points = read_points(words, index, 2)
                add_box(design, layer, name, points[0], points[1], "RECT")
                index += 8
                continue
            if keyword == "POLYGON":
                # taken as its bounding box, which can only overstate the share
                points = []
                while index < len(words) and words[index] == "(":
                    points.append(read_points(words, index, 1)[0])
                    index += 4
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                add_box(design, layer, name, (min(xs), min(ys)), (max(xs), max(ys)), "POLYGON")
                continue
        index += 1


def read_points(words, index, count):
    points = []
    for _ in range(count):
        if words[index] != "(":
            raise CannotRun(f"cannot read a point at '{' '.join(words[index:index + 6])}'")
        values = [float(word) for word in words[index + 1:index + 3]]
        points.append(tuple(values))
        index += 4
    return points


def read_wiring(design, net, words, index):
    # layer width [+ SHAPE s] [+ STYLE n] [+ MASK n] ( x y [ext] ) ... [via] [NEW ...]
    while index < len(words):
        layer = words[index]
        try:
            width = float(words[index + 1])
        except (IndexError, ValueError):
            raise CannotRun(f"cannot read the wiring of {net} at '{' '.join(words[index:index + 6])}'")
        index += 2
        shape = "-"
        points = []
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if words[index + 1] == "SHAPE":
                    shape = words[index + 2]
                index += 3
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = points[-1][0] if values[0] == "*" and points else float(values[0])
                y = points[-1][1] if values[1] == "*" and points else float(values[1])
                extension = float(values[2]) if len(values) > 2 else 0.0
                points.append((x, y, extension))
                index = end + 1
            elif word == "NEW" or word == "+":
                break
            else:
                # a via name, its orientation or its array
                index += 1
        for first, second in zip(points, points[1:]):
            add_segment(design, net, layer, width, first, second, shape)
        if index >= len(words) or words[index] == "+":
            return index
        index += 1
    return index


def add_segment(design, net, layer, width, first, second, shape):
    if width <= 0:
        return
    half = width / 2
    (x1, y1, e1), (x2, y2, e2) = first, second
    if y1 == y2:
        low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
        add_box(design, layer, net, (low, y1 - half), (high, y1 + half), shape)
    elif x1 == x2:
        low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
        add_box(design, layer, net, (x1 - half, low), (x1 + half, high), shape)
    else:
        raise CannotRun(f"a diagonal wire of {net} on {layer}")


def add_box(design, layer, net, corner, other, shape):
    box = (min(corner[0], other[0]), min(corner[1], other[1]), max(corner[0], other[0]), max(corner[1], other[1]))
    design.wires.setdefault(layer, []).append((net, shape, box))


# ----------------------------------------------------------------------------
# Track share
# ----------------------------------------------------------------------------

def measure(design, layer):
    units = design.units
    horizontal = layer.direction == "HORIZONTAL"
    # Horizontal wires lie on TRACKS Y, vertical wires on TRACKS X
    axis = "Y" if horizontal else "X"
    die = [value / units for value in design.die]
    low, high = (die[1], die[3]) if horizontal else (die[0], die[2])
    span = (die[2] - die[0]) if horizontal else (die[3] - die[1])
    along_low = die[0] if horizontal else die[1]
    if (layer.name, axis) in design.tracks:
        start, count, step = design.tracks[(layer.name, axis)]
        start, step = start / units, step / units
        source = "DEF TRACKS"
        if layer.pitch is not None and abs(step - layer.pitch) > 1e-6:
            source += f" (step {step:g} um, LEF pitch {layer.pitch:g} um)"
    else:
        if layer.pitch is None:
            raise CannotRun(f"no TRACKS for {layer.name} in the DEF and no PITCH in the LEF")
        step = layer.pitch
        start = low + (layer.offset if layer.offset is not None else step / 2)
        count = int((high - start) / step) + 1
        source = "LEF pitch over the die"
    if layer.width is None:
        raise CannotRun(f"the LEF gives {layer.name} no WIDTH")
    tracks = [start + index * step for index in range(count)]

    # Blocked spans across the tracks, and the length along each track
    blocked = {}
    straps = design.wires.get(layer.name, [])
    spacings = set()
    for net, shape, box in straps:
        box = [value / units for value in box]
        cross_low, cross_high = (box[1], box[3]) if horizontal else (box[0], box[2])
        along = (box[0], box[2]) if horizontal else (box[1], box[3])
        spacing = layer.spacing_beside(cross_high - cross_low)
        spacings.add(spacing)
        reach = spacing + layer.width / 2
        first = max(0, int((cross_low - reach - start) / step) - 1)
        last = min(count - 1, int((cross_high + reach - start) / step) + 1)
        for index in range(first, last + 1):
            track = tracks[index]
            if cross_low - reach + 1e-9 < track < cross_high + reach - 1e-9:
                blocked.setdefault(index, []).append(along)
    taken_length = 0.0
    for spans in blocked.values():
        taken_length += union_length(spans, along_low, along_low + span)
    return {
        "tracks": count,
        "pitch": step,
        "source": source,
        "straps": len(straps),
        "occupied": len(blocked),
        "share": 100.0 * len(blocked) / count if count else 0.0,
        "length_share": 100.0 * taken_length / (count * span) if count and span else 0.0,
        "spacings": sorted(spacings),
        "shapes": sorted({shape for _, shape, _ in straps}),
    }


def union_length(spans, low, high):
    total = 0.0
    end = low
    for first, second in sorted(spans):
        first, second = max(first, end), min(second, high)
        if second > first:
            total += second - first
            end = second
    return total


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Share of M6 and M7 routing tracks taken by the supply straps.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF with SPECIALNETS")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    arguments = parser.parse_args()

    try:
        layers = read_lef_layers(arguments.tech_lef)
        design = read_def(arguments.def_file)
        if not design.supply_nets:
            raise CannotRun("no special net with USE POWER or USE GROUND")
        results = {}
        for name in LAYERS:
            if name not in layers:
                raise CannotRun(f"the LEF has no layer {name}")
            results[name] = measure(design, layers[name])
    except CannotRun as error:
        print(f"error: {error}")
        print("FAIL tracks: the check could not run")
        return 2

    print(f"supply nets: {', '.join(design.supply_nets)}")
    print("rule: a track counts as taken when a minimum-width wire centred on it would come closer to a supply "
          "wire than the layer's spacing for that wire's width (the spacing table at its longest run), "
          "over any part of the track's length")
    print(f"{'layer':<6} {'dir':<11} {'pitch um':>8} {'tracks':>7} {'straps':>7} {'taken':>6} "
          f"{'share %':>8} {'length %':>9} {'limit %':>8}  result")
    failed = []
    for name in LAYERS:
        result = results[name]
        verdict = "pass" if result["share"] <= LIMIT_PCT else "FAIL"
        if verdict == "FAIL":
            failed.append(name)
        print(f"{name:<6} {layers[name].direction.lower():<11} {result['pitch']:>8.3f} {result['tracks']:>7} "
              f"{result['straps']:>7} {result['occupied']:>6} {result['share']:>8.1f} "
              f"{result['length_share']:>9.1f} {LIMIT_PCT:>8.0f}  {verdict}")
    for name in LAYERS:
        result = results[name]
        spacing = ", ".join(f"{value:g}" for value in result["spacings"]) or "-"
        print(f"  {name}: tracks from {result['source']}; spacing counted {spacing} um; "
              f"shapes {', '.join(result['shapes']) or '-'}")
    if failed:
        print(f"FAIL tracks: straps take over {LIMIT_PCT:.0f}% of the tracks on {', '.join(failed)}")
        return 1
    print(f"PASS tracks: straps take at most {LIMIT_PCT:.0f}% of the tracks on M6 and M7")
    return 0


if __name__ == "__main__":
    sys.exit(main())
