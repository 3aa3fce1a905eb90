#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare cell mix, tie-offs, open outputs and spread
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# numpy starts its thread pool on import
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "4"

import numpy

# Cluster mix
PREFIX = "spare_"
TIE_MASTER = "TIELOx1_ASAP7_75t_L"
TIE_PIN = "L"
MIX = {
    "INVx2_ASAP7_75t_L":   2,
    "BUFx4_ASAP7_75t_L":   1,
    "NAND2x1_ASAP7_75t_L": 2,
    "NOR2x1_ASAP7_75t_L":  2,
    "AND2x2_ASAP7_75t_L":  1,
    "OR2x2_ASAP7_75t_L":   1,
    "AOI22x1_ASAP7_75t_L": 1,
    "OAI22x1_ASAP7_75t_L": 1,
    "XOR2x2_ASAP7_75t_L":  1,
    TIE_MASTER:            1,
}
CLUSTER_NAME = re.compile(r"^spare_([^_]+)_")

MAX_DISTANCE_UM = 15.0
SHOWN = 10
ROTATED = ("E", "W", "FE", "FW")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS",
            "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SLOTS")
HEADERS = ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
           "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT", "END")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.direction = {}
        self.use = {}

    def signal_pins(self, direction):
        return [pin for pin, way in self.direction.items()
                if way == direction and self.use.get(pin, "SIGNAL") not in ("POWER", "GROUND")]


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise CannotRun(f"cannot read the LEF {path}: {error}")
        master = None
        pin = None
        with handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "MACRO" and len(words) == 2:
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE" and pin is None:
                    try:
                        master.width, master.height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        raise CannotRun(f"cannot read '{line.strip()}' of {master.name} in {path}")
                elif key == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif key == "DIRECTION" and pin:
                    master.direction[pin] = words[1]
                elif key == "USE" and pin:
                    master.use[pin] = words[1]
                elif key == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
                        pin = None
    return masters


def group_of(master):
    kind = master.kind.split()
    name = master.name
    if not kind or kind[0] != "CORE":
        return "macro"
    if name.startswith("DECAP"):
        return "decap"
    if "WELLTAP" in kind or name.startswith("TAPCELL"):
        return "tap"
    if "SPACER" in kind or name.startswith("FILLER"):
        return "filler"
    return "standard"


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = None
        self.components = {}
        self.pin_nets = defaultdict(list)
        self.net_pins = defaultdict(list)
        self.declared = {}
        self.listed = Counter()


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read the DEF {path}: {error}")

    design = Design()
    section = None
    statement = []
    header_open = False
    net = None
    connecting = False
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped[0] == "#":
                continue

            # Header statements and section starts
            if section is None:
                words = tokens(stripped)
                if header_open:
                    header_open = words[-1] != ";"
                    continue
                head = words[0]
                if head in SECTIONS:
                    section = head
                    if len(words) >= 2 and words[1].isdigit():
                        design.declared[head] = int(words[1])
                    continue
                if head not in HEADERS:
                    raise CannotRun(f"cannot read line {number} of {path}: '{stripped[:60]}'")
                if head == "UNITS":
                    design.units = float(words[3])
                header_open = words[-1] != ";" and head != "END"
                continue

            if stripped.startswith("END "):
                words = stripped.split()
                if words[1] == section:
                    if statement:
                        raise CannotRun(f"unfinished statement before line {number} of {path}")
                    section = None
                    connecting = False
                    continue

            # Components, one statement over one or more lines
            if section == "COMPONENTS":
                statement.extend(tokens(stripped))
                if statement[-1] == ";":
                    read_component(design, statement, number, path)
                    statement = []
                continue

            # Net connections; the routing after them is skipped
            if section in ("NETS", "SPECIALNETS"):
                if stripped.startswith("- "):
                    words = tokens(stripped)
                    net = words[1]
                    design.listed[section] += 1
                    if section == "NETS":
                        design.net_pins.setdefault(net, [])
                    connecting = True
                    words = words[2:]
                elif connecting:
                    words = tokens(stripped)
                else:
                    continue
                connecting = read_connections(design, net, words, number, path)
    if section is not None:
        raise CannotRun(f"{path} ends inside {section}")
    return design


def read_component(design, words, number, path):
    if len(words) < 4 or words[0] != "-":
        raise CannotRun(f"cannot read the component ending at line {number} of {path}")
    name, master = words[1], words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            except (IndexError, ValueError):
                raise CannotRun(f"cannot read the place of {name} at line {number} of {path}")
    design.components[name] = (master, place)


def read_connections(design, net, words, number, path):
    # Returns whether the connection list goes on past this line
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            return False
        if word != "(":
            raise CannotRun(f"cannot read the connections of net {net} at line {number} of {path}")
        try:
            end = words.index(")", index)
        except ValueError:
            raise CannotRun(f"unclosed connection of net {net} at line {number} of {path}")
        if end - index < 3:
            raise CannotRun(f"cannot read a connection of net {net} at line {number} of {path}")
        instance, pin = words[index + 1], words[index + 2]
        if instance != "*":
            key = ("PIN", pin) if instance == "PIN" else (instance, pin)
            design.pin_nets[key].append(net)
            design.net_pins[net].append(key)
        index = end + 1
    return True


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def pin_text(key):
    return f"port {key[1]}" if key[0] == "PIN" else f"{key[0]} {key[1]}"


def cluster_of(name):
    found = CLUSTER_NAME.match(name)
    return found.group(1) if found else name


def cluster_order(key):
    return (0, int(key), "") if key.isdigit() else (1, 0, key)


def check_counts(design, spares, ties, faults):
    clusters = len(ties)
    counts = Counter(master for master, _ in spares.values())
    counts.update(design.components[name][0] for name in ties)
    types = list(MIX) + sorted(master for master in counts if master not in MIX)

    print(f"{clusters} clusters (one tie cell each), {len(spares)} spares")
    print(f"{'type':<22} {'count':>6} {'expected':>9}  result")
    for master in types:
        expected = MIX.get(master, 0) * clusters
        verdict = "pass" if counts[master] == expected else "FAIL"
        print(f"{master:<22} {counts[master]:>6} {expected:>9}  {verdict}")
        if verdict == "FAIL":
            faults.append(f"{master} count {counts[master]}, expected {expected}")

    # Contents of each cluster
    contents = defaultdict(Counter)
    for name, (master, _) in spares.items():
        contents[cluster_of(name)][master] += 1
    for name in ties:
        contents[cluster_of(name)][TIE_MASTER] += 1
    wrong = []
    for cluster in sorted(contents, key=cluster_order):
        held = contents[cluster]
        for master in types:
            if held[master] != MIX.get(master, 0):
                wrong.append(f"cluster {cluster} holds {held[master]} {master}, the mix has {MIX.get(master, 0)}")
    for line in wrong[:SHOWN]:
        print(f"  {line}")
    if len(wrong) > SHOWN:
        print(f"  and {len(wrong) - SHOWN} more")
    if wrong:
        differ = len({line.split()[1] for line in wrong})
        faults.append(f"clusters that differ from the mix: {differ} of {len(contents)} ({wrong[0]})")


def check_ties(design, masters, spares, ties, used, faults):
    tie_nets = {}
    for name in ties:
        nets = design.pin_nets.get((name, TIE_PIN), [])
        if not nets:
            print(f"  tie cell {name} drives no net")
        for net in nets:
            tie_nets.setdefault(net, []).append(name)

    # Spare inputs
    untied = []
    inputs = 0
    for name in sorted(spares):
        if name in used:
            continue
        master = masters[spares[name][0]]
        for pin in master.signal_pins("INPUT"):
            inputs += 1
            nets = design.pin_nets.get((name, pin), [])
            if not nets:
                untied.append(f"{name} {pin} is on no net")
            elif nets[0] not in tie_nets:
                untied.append(f"{name} {pin} is on {nets[0]}, which no tie cell drives")
            elif cluster_of(tie_nets[nets[0]][0]) != cluster_of(name):
                untied.append(f"{name} {pin} is tied by {tie_nets[nets[0]][0]}, not by its own cluster's")
    print(f"spare inputs: {inputs} checked, {inputs - len(untied)} tied low by their cluster's tie cell")
    for line in untied[:SHOWN]:
        print(f"  {line}")
    if len(untied) > SHOWN:
        print(f"  and {len(untied) - SHOWN} more")
    if untied:
        faults.append(f"spare inputs not tied low: {len(untied)} of {inputs} ({untied[0]})")

    # Other pins on tie nets
    strangers = []
    for net in sorted(tie_nets):
        for key in design.net_pins[net]:
            instance, pin = key
            if instance in ties and pin == TIE_PIN and tie_nets[net] == [instance]:
                continue
            if instance in used:
                continue
            if instance in spares and pin in masters[spares[instance][0]].signal_pins("INPUT"):
                continue
            strangers.append(f"{pin_text(key)} is on tie net {net}")
    print(f"tie nets: {len(tie_nets)}, other pins on them: {len(strangers)}")
    for line in strangers[:SHOWN]:
        print(f"  {line}")
    if len(strangers) > SHOWN:
        print(f"  and {len(strangers) - SHOWN} more")
    if strangers:
        faults.append(f"pins on tie nets that are no spare input: {len(strangers)} ({strangers[0]})")


def check_outputs(design, masters, spares, used, faults):
    driving = []
    outputs = 0
    for name in sorted(spares):
        if name in used:
            continue
        for pin in masters[spares[name][0]].signal_pins("OUTPUT"):
            outputs += 1
            for net in design.pin_nets.get((name, pin), []):
                others = [pin_text(key) for key in design.net_pins[net] if key != (name, pin)]
                if others:
                    driving.append(f"{name} {pin} drives {', '.join(others[:3])} on {net}")
    print(f"spare outputs: {outputs} checked, {outputs - len(driving)} open")
    for line in driving[:SHOWN]:
        print(f"  {line}")
    if len(driving) > SHOWN:
        print(f"  and {len(driving) - SHOWN} more")
    if driving:
        faults.append(f"spare outputs not open: {len(driving)} of {outputs} ({driving[0]})")


def centre(design, masters, name):
    master_name, (x, y, orient) = design.components[name]
    master = masters[master_name]
    width, height = (master.height, master.width) if orient in ROTATED else (master.width, master.height)
    return x / design.units + width / 2, y / design.units + height / 2


def nearest_distances(points, targets):
    distance = numpy.empty(len(points))
    nearest = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), 8192):
        chunk = points[start:start + 8192]
        squared = ((chunk[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        nearest[start:start + 8192] = squared.argmin(axis=1)
        distance[start:start + 8192] = numpy.sqrt(squared.min(axis=1))
    return distance, nearest


def check_distance(design, masters, spares, used, limit, faults):
    groups = Counter()
    cells = []
    for name, (master, place) in design.components.items():
        if name.startswith(PREFIX):
            continue
        group = group_of(masters[master])
        if place is None:
            group = "unplaced"
        groups[group] += 1
        if group == "standard":
            cells.append(name)
    left_out = ", ".join(f"{count} {group}" for group, count in sorted(groups.items()) if group != "standard")
    print(f"distance from each standard cell's centre to the centre of the nearest spare of each type, "
          f"in a straight line: {len(cells)} cells, left out {left_out or 'none'}")
    if not cells:
        faults.append("no standard cell to measure from")
        return
    points = numpy.array([centre(design, masters, name) for name in cells])

    # The grid as placed is judged, used spares included. After a change the
    # reach of the spares still free is printed beside it and not judged.
    tables = [("every spare", False, True)]
    if used:
        tables.append(("unused spares, not judged", True, False))
    for title, free_only, judged in tables:
        print(f"{title}:")
        print(f"{'type':<22} {'spares':>6} {'worst um':>9} {'limit um':>9} {'over':>6}  "
              f"{'cell':<40} {'nearest spare':<18} result")
        for master in MIX:
            if master == TIE_MASTER:
                continue
            names = sorted(name for name, (kind, _) in spares.items()
                           if kind == master and not (free_only and name in used))
            if not names:
                print(f"{master:<22} {0:>6} {'-':>9} {limit:>9.1f} {len(cells):>6}  {'-':<40} {'-':<18} "
                      f"{'FAIL' if judged else '-'}")
                if judged:
                    faults.append(f"{master} has no spare to measure to")
                continue
            targets = numpy.array([centre(design, masters, name) for name in names])
            distance, nearest = nearest_distances(points, targets)
            worst = int(distance.argmax())
            over = int((distance > limit).sum())
            verdict = ("FAIL" if over else "pass") if judged else "-"
            print(f"{master:<22} {len(names):>6} {distance[worst]:>9.2f} {limit:>9.1f} {over:>6}  "
                  f"{cells[worst]:<40} {names[nearest[worst]]:<18} {verdict}")
            if over and judged:
                faults.append(f"{master} is {distance[worst]:.2f} um from {cells[worst]}, over {limit:.1f} um "
                              f"({over} of {len(cells)} cells over)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def read_used(path):
    try:
        with open(path) as handle:
            return [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise CannotRun(f"cannot read the used list {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout: mix, tie-offs, open outputs "
                                                 "and distance from every standard cell.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF with the spares")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--max-distance-um", type=float, default=MAX_DISTANCE_UM,
                        help="largest distance from a standard cell to the nearest spare of each type")
    parser.add_argument("--used", help="spare cells that a metal change has connected, one name per line")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        used_names = read_used(arguments.used) if arguments.used else []
        if design.units is None:
            raise CannotRun(f"{arguments.def_file} has no UNITS")
        for section in ("COMPONENTS", "NETS"):
            if section not in design.declared:
                raise CannotRun(f"{arguments.def_file} has no {section} section")
        if len(design.components) != design.declared["COMPONENTS"]:
            raise CannotRun(f"{arguments.def_file} declares {design.declared['COMPONENTS']} components "
                            f"but lists {len(design.components)}")
        for section in ("NETS", "SPECIALNETS"):
            if section in design.declared and design.listed[section] != design.declared[section]:
                raise CannotRun(f"{arguments.def_file} declares {design.declared[section]} {section.lower()} "
                                f"but lists {design.listed[section]}")
        missing = sorted({master for master, _ in design.components.values() if master not in masters})
        if missing:
            raise CannotRun(f"no LEF describes {', '.join(missing[:5])}")
        unsized = sorted({master for master, _ in design.components.values() if masters[master].width is None})
        if unsized:
            raise CannotRun(f"no SIZE in the LEF for {', '.join(unsized[:5])}")
        unplaced = sorted(name for name, (_, place) in design.components.items()
                          if name.startswith(PREFIX) and place is None)
        if unplaced:
            raise CannotRun(f"spare cells without a place: {', '.join(unplaced[:5])}")
    except CannotRun as error:
        print(f"error: {error}")
        print("FAIL spares: the check could not run")
        return 2

    ties = sorted(name for name, (master, _) in design.components.items()
                  if name.startswith(PREFIX) and master == TIE_MASTER)
    spares = {name: value for name, value in design.components.items()
              if name.startswith(PREFIX) and value[0] != TIE_MASTER}
    faults = []

    print(f"spare cells of {arguments.def_file}")
    if not ties and not spares:
        print(f"FAIL spares: no cell named {PREFIX}* in the layout")
        return 1

    # Used spares
    used = {name for name in used_names if name in spares}
    strangers = [name for name in used_names if name not in spares]
    print(f"used spares: {len(used)}{' (' + ', '.join(sorted(used)[:SHOWN]) + ')' if used else ''}")
    if len(used) > SHOWN:
        print(f"  and {len(used) - SHOWN} more")
    if strangers:
        faults.append(f"names in {arguments.used} that are no spare: {len(strangers)} ({', '.join(strangers[:3])})")

    check_counts(design, spares, ties, faults)
    check_ties(design, masters, spares, ties, used, faults)
    check_outputs(design, masters, spares, used, faults)
    check_distance(design, masters, spares, used, arguments.max_distance_um, faults)

    for fault in faults:
        print(f"FAIL spares: {fault}")
    if faults:
        return 1
    print(f"PASS spares: {len(ties)} clusters of the full mix, every unused input tied low, every unused output "
          f"open, every standard cell within {arguments.max_distance_um:.1f} um of each type")
    return 0


if __name__ == "__main__":
    sys.exit(main())
