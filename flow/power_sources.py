#!/usr/bin/env python3
# ============================================================================
# power_sources.py
# Supply feed points at the M7 strap ends
# ============================================================================
"""Usage: power_sources.py LAYOUT.def [--layer M7] [--inset UM]

Prints, for each supply net, the points where its straps on the layer meet
the north and south edges of the die, as the [layer, x, y] triples (um) of
the sign-off configuration's power sources. Each point lies on the strap's
centre line, the inset (default 0.1 um) inside the die edge. A supply net
without such a strap end is an error.
"""

import argparse
import re
import sys


def read_def(path):
    units = None
    die = None
    nets = {}
    in_special = False
    net = None
    use = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special:
                if words[0] == "-":
                    net = words[1]
                    use = None
                match = re.search(r"\+ USE (\w+)", line)
                if match:
                    use = match.group(1)
                    nets.setdefault(net, {"use": use, "stripes": []})["use"] = use
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match and net is not None:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    nets.setdefault(net, {"use": use, "stripes": []})["stripes"].append(
                        (layer, int(width), x1, y1, x2, y2))
    if units is None or die is None:
        sys.exit(f"{path}: no units or die area")
    return units, die, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--inset", type=float, default=0.1)
    arguments = parser.parse_args()

    units, die, nets = read_def(arguments.def_file)
    inset = round(arguments.inset * units)
    supplies = [name for name, net in nets.items() if net["use"] in ("POWER", "GROUND")]
    if not supplies:
        sys.exit(f"{arguments.def_file}: no supply nets")

    failed = False
    for name in supplies:
        points = set()
        for layer, width, x1, y1, x2, y2 in nets[name]["stripes"]:
            if layer != arguments.layer or x1 != x2:
                continue
            low, high = min(y1, y2), max(y1, y2)
            if low <= die[1]:
                points.add((x1, die[1] + inset))
            if high >= die[3]:
                points.add((x1, die[3] - inset))
        if not points:
            print(f"error: {name} has no {arguments.layer} strap end on the north or south edge", file=sys.stderr)
            failed = True
            continue
        ordered = sorted(points, key=lambda point: (point[1], point[0]))
        triples = [f'["{arguments.layer}", {x / units:.3f}, {y / units:.3f}]' for x, y in ordered]
        print(f"sources.{name} = [")
        for start in range(0, len(triples), 4):
            print("  " + ", ".join(triples[start:start + 4]) + ",")
        print("]")
        print(f"# {name}: {len(triples)} strap ends", file=sys.stderr)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
