#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Targets and tolerances
UTILIZATION_PCT = 52.0
# The core height is rounded to the nearest row of the 0.27 um grid, which
# moves the utilization of a core near 21,800 um2 by up to 0.14 points
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.1
MACRO_COUNT = 12
MACRO_ORIENTATIONS = {"N", "FN"}
NORTH_GAP_UM = (4.0, 12.0)
PIN_CHANNEL_UM = (5.0, 20.0)
BANK_PIN_MARGIN_UM = 5.0
CORNER_SHARE = 0.15
EDGE_TOLERANCE_UM = 0.5
MAX_CHAIN_FLOPS = 450
ROUTING_LAYERS = ("M2", "M7")
SHOWN_FAILURES = 20

EDGE_OF_PREFIX = [
    ("lk_", "west"),
    ("ew_", "north"),
    ("vl_", "east"),
    ("fl_", "east"),
    ("s_axi_", "south"),
    ("scan_", "south"),
    ("test_mode", "south"),
]
SOUTHWEST_PORTS = ("core_clk", "rst_n", "axi_phase")
DEF_ORIENTATION_NAME = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                        "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.direction = {}
        self.use = {}
        self.pin_x = defaultdict(list)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key in ("MACRO", "SITE") and len(words) == 2:
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master.kind = words[1]
                elif key == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                elif key == "DIRECTION" and pin:
                    master.direction[pin] = words[1]
                elif key == "USE" and pin:
                    master.use[pin] = words[1]
                elif key == "RECT" and pin:
                    master.pin_x[pin].append((float(words[1]) + float(words[3])) / 2)
                elif key == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.halos = {}
        self.pins = {}
        self.nets = {}


def statements(handle):
    # DEF statements end with ';'; names may carry escaped brackets
    buffer = []
    for line in handle:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "END":
            # section ends carry no ';'
            if buffer:
                yield buffer
            buffer = []
            yield words
            continue
        for word in line.replace(";", " ; ").split():
            if word == ";":
                if buffer:
                    yield buffer
                buffer = []
            else:
                buffer.append(word.replace("\\", ""))
    if buffer:
        yield buffer


def point_after(words, index):
    return float(words[index + 2]), float(words[index + 3])


def read_def(path):
    design = Design()
    section = None
    with open(path) as handle:
        for words in statements(handle):
            head = words[0]
            if section is None:
                if head == "UNITS":
                    design.units = float(words[3])
                elif head == "DIEAREA":
                    numbers = [float(w) for w in words if re.fullmatch(r"-?[0-9.]+", w)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    design.rows.append(words)
                elif head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
                continue
            if head == "END":
                section = None
                continue
            if head != "-":
                continue
            if section == "COMPONENTS":
                read_component(design, words)
            elif section == "PINS":
                read_pin(design, words)
            elif section == "NETS":
                read_net(design, words)
    return design


def read_component(design, words):
    name, master = words[1], words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = point_after(words, index)
            place = (x, y, words[index + 5], word)
        elif word == "HALO":
            numbers = [float(w) for w in words[index + 1:index + 6] if re.fullmatch(r"-?[0-9.]+", w)]
            design.halos[name] = numbers[:4]
    design.components[name] = (master, place)


def read_pin(design, words):
    name = words[1]
    place = None
    direction = ""
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and place is None:
            x, y = point_after(words, index)
            place = (x, y)
        elif word == "DIRECTION":
            direction = words[index + 1]
        elif word == "USE" and words[index + 1] in ("POWER", "GROUND"):
            return
    design.pins[name] = (place, direction)


def read_net(design, words):
    name = words[1]
    members = []
    index = 2
    while index < len(words) and words[index] == "(":
        members.append((words[index + 1], words[index + 2]))
        index += 4
    design.nets[name] = members


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def read_settings(paths):
    # The project's settings come first and win over the platform's defaults
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$")
    for path in paths:
        found = {}
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line.split("#", 1)[0])
                if match:
                    name, operator, value = match.groups()
                    if operator == "?=" and name in found:
                        continue
                    found[name] = value
        for name, value in found.items():
            settings.setdefault(name, value)
    return settings


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = defaultdict(list)
        self.order = []

    def check(self, group):
        self.order.append(group)

    def fail(self, group, text):
        self.failures[group].append(text)


def box_of(design, masters, name):
    master_name, place = design.components[name]
    master = masters[master_name]
    x, y, orientation, _ = place
    units = design.units
    if orientation in ("N", "S", "FN", "FS"):
        width, height = master.width, master.height
    else:
        width, height = master.height, master.width
    return (x / units, y / units, x / units + width, y / units + height)


def overlaps(a, b):
    # Boxes that only touch, within a nanometre of rounding, do not overlap
    grain = 0.001
    return a[0] < b[2] - grain and b[0] < a[2] - grain and a[1] < b[3] - grain and b[1] < a[3] - grain


def row_boxes(design, masters):
    boxes = []
    units = design.units
    for words in design.rows:
        site = words[2]
        if site not in masters:
            return None
        x, y = float(words[3]) / units, float(words[4]) / units
        count_x = int(words[words.index("DO") + 1])
        count_y = int(words[words.index("BY") + 1]) if "BY" in words else 1
        step_x, step_y = 0.0, 0.0
        if "STEP" in words:
            step_x = float(words[words.index("STEP") + 1]) / units
            step_y = float(words[words.index("STEP") + 2]) / units
        width, height = masters[site].width, masters[site].height
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return boxes


def core_box(design, masters):
    boxes = row_boxes(design, masters)
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_outline(report, design, masters):
    group = "outline"
    report.check(group)
    if design.die is None:
        report.fail(group, "no DIEAREA in the DEF")
        return None
    units = design.units
    die = [value / units for value in design.die]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height if height else 0.0
    if abs(ratio - ASPECT_RATIO) > ASPECT_TOLERANCE:
        report.fail(group, f"die is {width:.2f} x {height:.2f} um, east-west to north-south {ratio:.2f}, not {ASPECT_RATIO:.1f}")
    print(f"  die {width:.2f} x {height:.2f} um, ratio {ratio:.2f}")
    core = core_box(design, masters)
    if core is None:
        report.fail(group, "no rows in the DEF, or their site is in no LEF")
    return core


def check_utilization(report, design, masters, settings, stage):
    # Judged on the floorplan with its scan flops, where given. Tap cells
    # are added by the floorplan itself and are not counted.
    group = "utilization"
    report.check(group)
    core = core_box(design, masters)
    if core is None:
        report.fail(group, f"no core to measure the {stage} against")
        return
    area = 0.0
    for name, (master_name, place) in design.components.items():
        master = masters.get(master_name)
        if master is None:
            report.fail(group, f"no LEF for {master_name} ({name})")
            continue
        if not master_name.startswith("TAPCELL"):
            area += master.width * master.height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * area / core_area
    print(f"  {stage}: cells and macros {area:.1f} um2 over a core of {core_area:.1f} um2, {percent:.2f}%")
    if abs(percent - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        report.fail(group, f"{stage} utilization {percent:.2f}% is not within {UTILIZATION_TOLERANCE_PCT:.1f} points of {UTILIZATION_PCT:.0f}%")
    for name, scale in (("CORE_UTILIZATION", 1.0), ("FLOORPLAN_UTILIZATION", 100.0)):
        if name in settings:
            setting = float(settings[name]) * scale
            if abs(setting - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
                report.fail(group, f"{name} is {settings[name]}, not about {UTILIZATION_PCT:.0f}%")


def bank_of(name):
    match = re.search(r"gen_bank\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def pins_face_east(master, orientation):
    # True when the macro's signal pins lie on its east side as placed
    xs = [x for pin, values in master.pin_x.items()
          if master.use.get(pin, "SIGNAL") not in ("POWER", "GROUND") for x in values]
    west_in_r0 = sum(xs) / len(xs) < master.width / 2 if xs else True
    return west_in_r0 == (orientation == "FN")


def check_macros(report, design, masters, core):
    group = "macros"
    report.check(group)
    names = sorted(name for name, (master_name, _) in design.components.items()
                   if masters.get(master_name) and masters[master_name].kind == "BLOCK")
    if len(names) != MACRO_COUNT:
        report.fail(group, f"{len(names)} macros, not {MACRO_COUNT}")
    unplaced = [name for name in names if design.components[name][1] is None]
    for name in unplaced:
        report.fail(group, f"{name} is not placed")
    names = [name for name in names if name not in unplaced]
    if not names:
        return {}, {}
    for name in names:
        orientation = design.components[name][1][2]
        if orientation not in MACRO_ORIENTATIONS:
            report.fail(group, f"{name} has orientation {orientation} ({DEF_ORIENTATION_NAME.get(orientation, '?')}); only R0 and MY are legal")
    boxes = {name: box_of(design, masters, name) for name in names}
    bottoms = {round(box[1], 3) for box in boxes.values()}
    if len(bottoms) != 1:
        report.fail(group, f"macros are not in one row: lower edges at {sorted(bottoms)} um")
    if core is not None:
        for name, box in boxes.items():
            gap = core[3] - box[3]
            if not NORTH_GAP_UM[0] <= gap <= NORTH_GAP_UM[1]:
                report.fail(group, f"{name} lies {gap:.2f} um below the core's north edge, not {NORTH_GAP_UM[0]:g} to {NORTH_GAP_UM[1]:g}")
    ordered = sorted(names, key=lambda name: boxes[name][0])
    for left, right in zip(ordered, ordered[1:]):
        if overlaps(boxes[left], boxes[right]):
            report.fail(group, f"{left} overlaps {right}")
    for index in range(0, len(ordered) - 1, 2):
        left, right = ordered[index], ordered[index + 1]
        left_master = masters[design.components[left][0]]
        right_master = masters[design.components[right][0]]
        left_east = pins_face_east(left_master, design.components[left][1][2])
        right_east = pins_face_east(right_master, design.components[right][1][2])
        if not left_east or right_east:
            report.fail(group, f"pair {left} and {right} do not face a shared pin channel")
        channel = boxes[right][0] - boxes[left][2]
        if not PIN_CHANNEL_UM[0] <= channel <= PIN_CHANNEL_UM[1]:
            report.fail(group, f"pin channel between {left} and {right} is {channel:.2f} um, not {PIN_CHANNEL_UM[0]:g} to {PIN_CHANNEL_UM[1]:g}")
    banks = [bank_of(name) for name in ordered]
    if None in banks or banks != sorted(banks):
        report.fail(group, f"banks do not run west to east: {banks}")
    spans = {}
    for name in names:
        bank = bank_of(name)
        if bank is None:
            continue
        low, high = spans.get(bank, (boxes[name][0], boxes[name][2]))
        spans[bank] = (min(low, boxes[name][0]), max(high, boxes[name][2]))
    print(f"  {len(names)} macros, banks west to east {banks}")
    return boxes, spans


def keepout_setting(settings):
    # Cut rows around the macros, else the macro placer's halo, in um
    if "MACRO_ROWS_HALO_X" in settings and "MACRO_ROWS_HALO_Y" in settings:
        x, y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
        return [x, y, x, y]
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    if len(halo) == 2:
        x, y = float(halo[0]), float(halo[1])
        return [x, y, x, y]
    return None


def check_keepouts(report, design, masters, boxes, settings):
    # Rows and fixed cells stay out of each macro's keep-out. Placed cells are
    # left to legalization, since a globally placed DEF still overlaps.
    group = "keep-outs"
    report.check(group)
    setting = keepout_setting(settings)
    fixed = [(name, box_of(design, masters, name)) for name, (master_name, place) in design.components.items()
             if place is not None and place[3] == "FIXED"
             and master_name in masters and masters[master_name].kind != "BLOCK"]
    rows = row_boxes(design, masters) or []
    for name, box in sorted(boxes.items()):
        if name in design.halos:
            halo = [value / design.units for value in design.halos[name]]
        elif setting is not None:
            halo = setting
        else:
            report.fail(group, f"{name} has no keep-out: no HALO in the DEF and no macro halo in the settings")
            continue
        if min(halo) <= 0.0:
            report.fail(group, f"{name} has a keep-out of {halo} um, with a side of zero")
        keepout = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
        for row in rows:
            if overlaps(row, keepout):
                report.fail(group, f"a row at ({row[0]:.2f}, {row[1]:.2f}) enters the keep-out of {name}")
        for other, other_box in fixed:
            if overlaps(other_box, keepout):
                report.fail(group, f"{other} lies in the keep-out of {name}")


def pin_edge(design, place):
    units = design.units
    x, y = place[0] / units, place[1] / units
    die = [value / units for value in design.die]
    edges = []
    if abs(x - die[0]) <= EDGE_TOLERANCE_UM:
        edges.append("west")
    if abs(x - die[2]) <= EDGE_TOLERANCE_UM:
        edges.append("east")
    if abs(y - die[1]) <= EDGE_TOLERANCE_UM:
        edges.append("south")
    if abs(y - die[3]) <= EDGE_TOLERANCE_UM:
        edges.append("north")
    return edges, x, y, die


def early_write_bank(name):
    match = re.fullmatch(r"ew_(valid|ptag|value)\[(\d+)\]", name)
    if not match:
        return None
    width = {"valid": 1, "ptag": 8, "value": 64}[match.group(1)]
    return int(match.group(2)) // width


def check_pins(report, design, spans):
    group = "pins"
    report.check(group)
    if design.die is None:
        report.fail(group, "no DIEAREA in the DEF")
        return
    counted = 0
    for name, (place, _) in sorted(design.pins.items()):
        base = name.split("[", 1)[0]
        if place is None:
            report.fail(group, f"{name} is not placed")
            continue
        edges, x, y, die = pin_edge(design, place)
        if not edges:
            report.fail(group, f"{name} at ({x:.2f}, {y:.2f}) is on no edge")
            continue
        counted += 1
        if base in SOUTHWEST_PORTS:
            near_west = "west" in edges and y - die[1] <= CORNER_SHARE * (die[3] - die[1])
            near_south = "south" in edges and x - die[0] <= CORNER_SHARE * (die[2] - die[0])
            if not (near_west or near_south):
                report.fail(group, f"{name} at ({x:.2f}, {y:.2f}) is not at the southwest corner")
            continue
        wanted = [edge for prefix, edge in EDGE_OF_PREFIX if base.startswith(prefix)]
        if not wanted:
            report.fail(group, f"{name} belongs to no interface")
            continue
        if wanted[0] not in edges:
            report.fail(group, f"{name} is on the {'/'.join(edges)} edge, not {wanted[0]}")
            continue
        bank = early_write_bank(name)
        if bank is not None:
            if bank not in spans:
                report.fail(group, f"{name} belongs to bank {bank}, which has no macros")
                continue
            low, high = spans[bank]
            if not low - BANK_PIN_MARGIN_UM <= x <= high + BANK_PIN_MARGIN_UM:
                report.fail(group, f"{name} at x {x:.2f} is not above bank {bank} ({low:.2f} to {high:.2f} um)")
    print(f"  {counted} pins on edges")


def is_flop(master_name):
    return master_name.startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_latch(master_name):
    return master_name.startswith(("DHL", "DLL"))


def check_scan(report, design, masters):
    group = "scan"
    report.check(group)
    pin_net = {}
    driver = {}
    for net, members in design.nets.items():
        for instance, pin in members:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if design.pins.get(pin, (None, ""))[1] == "INPUT":
                    driver[net] = (instance, pin)
                continue
            master = masters.get(design.components.get(instance, ("", None))[0])
            if master and master.direction.get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
    flops = {name for name, (master_name, _) in design.components.items() if is_flop(master_name)}
    plain = sorted(name for name in flops if "SI" not in masters[design.components[name][0]].direction)
    for name in plain:
        report.fail(group, f"{name} is not a scan flop ({design.components[name][0]})")
    outputs = sorted((name for name in design.pins if name.startswith("scan_out")),
                     key=lambda name: int(re.sub(r"\D", "", name) or 0))
    if not outputs:
        report.fail(group, "no scan_out ports")
    on_chain = set()
    lengths = []
    for port in outputs:
        net = pin_net.get(("PIN", port))
        count = 0
        last = None
        seen = set()
        where = port
        while True:
            source = driver.get(net)
            if source is None:
                report.fail(group, f"chain of {port} breaks at {where}")
                break
            instance, pin = source
            if instance == "PIN":
                if not pin.startswith("scan_in"):
                    report.fail(group, f"chain of {port} starts at {pin}, not a scan input")
                break
            if instance in seen:
                report.fail(group, f"chain of {port} loops at {instance}")
                break
            seen.add(instance)
            master_name = design.components[instance][0]
            master = masters[master_name]
            if is_flop(master_name) and "SI" in master.direction:
                if last is None and "u_reset_sync" in instance and "first" in instance:
                    report.fail(group, f"chain of {port} ends on the synchronizer's first stage {instance}")
                last = instance
                count += 1
                on_chain.add(instance)
                net = pin_net.get((instance, "SI"))
                where = f"{instance}/SI"
                continue
            inputs = [name for name, direction in master.direction.items()
                      if direction == "INPUT" and master.use.get(name, "SIGNAL") == "SIGNAL"]
            if is_latch(master_name) and "D" in inputs:
                inputs = ["D"]
            if len(inputs) != 1:
                report.fail(group, f"chain of {port} passes through {instance} ({master_name})")
                break
            net = pin_net.get((instance, inputs[0]))
            where = f"{instance}/{inputs[0]}"
        lengths.append(count)
        if count > MAX_CHAIN_FLOPS:
            report.fail(group, f"chain of {port} holds {count} flops, over {MAX_CHAIN_FLOPS}")
    missed = sorted(name for name in flops if name not in on_chain and name not in plain)
    for name in missed:
        report.fail(group, f"{name} is on no chain")
    if lengths:
        print(f"  {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} flops in all")


def macro_places(design, masters):
    return {name: place for name, (master_name, place) in design.components.items()
            if masters.get(master_name) and masters[master_name].kind == "BLOCK"}


def check_macro_places(report, design, masters, reference_path):
    # A layout that must drop into another's place keeps its macros' names,
    # places and orientations
    group = "macro places"
    report.check(group)
    wanted = macro_places(read_def(reference_path), masters)
    found = macro_places(design, masters)
    if not wanted:
        report.fail(group, f"no macros in {reference_path}")
    for name in sorted(set(wanted) - set(found)):
        report.fail(group, f"{name} of {reference_path} is missing")
    for name in sorted(set(found) - set(wanted)):
        report.fail(group, f"{name} is not in {reference_path}")
    def where(place):
        if place is None:
            return "unplaced"
        return f"({place[0] / design.units:.3f}, {place[1] / design.units:.3f}) {place[2]}"
    for name in sorted(set(wanted) & set(found)):
        if found[name] is None or found[name][:3] != wanted[name][:3]:
            report.fail(group, f"{name} is at {where(found[name])}, not {where(wanted[name])}")
    print(f"  {len(found)} macros against the {len(wanted)} of {reference_path}")


def check_layers(report, settings):
    group = "layers"
    report.check(group)
    for name, wanted in zip(("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"), ROUTING_LAYERS):
        value = settings.get(name)
        if value != wanted:
            report.fail(group, f"{name} is {value or 'unset'}, not {wanted}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF and the flow settings against the floorplan.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="floorplan DEF after the scan swap, for the utilization")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="flow settings in make syntax, the project's before the platform's")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--macros-def", help="DEF whose macro names, places and orientations must be kept")
    arguments = parser.parse_args()

    report = Report()
    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings)

    core = check_outline(report, design, masters)
    if arguments.floorplan:
        check_utilization(report, read_def(arguments.floorplan), masters, settings, "floorplan")
    else:
        check_utilization(report, design, masters, settings, "placed design")
    boxes, spans = check_macros(report, design, masters, core)
    if arguments.macros_def:
        check_macro_places(report, design, masters, arguments.macros_def)
    check_keepouts(report, design, masters, boxes, settings)
    check_pins(report, design, spans)
    check_scan(report, design, masters)
    check_layers(report, settings)

    failed = 0
    for group in report.order:
        lines = report.failures.get(group, [])
        print(f"{'FAIL' if lines else 'pass'} {group}")
        for line in lines[:SHOWN_FAILURES]:
            print(f"     {line}")
        if len(lines) > SHOWN_FAILURES:
            print(f"     and {len(lines) - SHOWN_FAILURES} more")
        failed += bool(lines)
    print(f"floorplan: {len(report.order) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
