#!/usr/bin/env python3
# ============================================================================
# eco2_plan.py
# Spare-gate corrections for registers whose function changed
# ============================================================================

import argparse
import gzip
import random
import re
import sys
import time
from collections import namedtuple

# Ports held in functional mode
FUNCTIONAL_MODE = {"scan_en": 0, "test_mode": 0}

# Two-input spare kinds in order of preference, the inverter and the buffer
GATE_KINDS = ["and2", "or2", "nand2", "nor2", "xor2"]
INVERTER_KIND = "inv"
BUFFER_KIND = "buf"
SPARE_PATTERN = re.compile(r"^spare_(\d+)_([a-z0-9]+?)(?:_(\d+))?$")

# Layers that the change may add wiring on
ROUTE_LAYERS = {"M2", "M3", "M4"}
ROUTE_VIAS = {"V1", "V2", "V3"}

# Extra distance to the flop (um) that a buffered correction's spare may
# take to sit nearer its buffer
BUFFER_SLACK = 3.0

# Longest tap (um of new wire on the X net) that a correction reads
# directly, estimated from above as the distance from the X net's nearest
# pin to the flop and on to the nearest free spare of each kind that the
# correction uses. A direct tap loads the X net with its new wire,
# about 1 ps a micrometre on a reset tree (release 1.4's first layout lost
# 65 ps on a 62 um tap), so a longer one goes through a spare buffer at the
# cluster nearest the net, whether or not other corrections share the net.
DIRECT_TAP_UM = 5.0


class InputError(Exception):
    pass


# ============================================================================
# Liberty functions
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocked_outputs = set()
        self.state = None
        self.next_state = None
        self.compiled = {}
        self.polarity = None

    def function(self, output):
        """Argument pins and a Python function of an output pin or of the
        flop's next state (output None)."""
        if output not in self.compiled:
            text = self.next_state if output is None else self.functions[output]
            self.compiled[output] = compile_function(text, f"{self.name}/{output or 'next_state'}")
        return self.compiled[output]


class Expression:
    """Liberty's operators: ! and ' invert, ^ is exclusive or, * & and a
    space are and, + | are or, in that order of precedence."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(\S))")

    def __init__(self, text, where):
        self.where = where
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                break
            name, constant, symbol = match.groups()
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("constant", constant))
            else:
                self.tokens.append(("symbol", symbol))
            position = match.end()
        self.position = 0
        self.names = []

    def fail(self, message):
        raise InputError(f"function of {self.where}: {message}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        source = self.or_term()
        if self.position != len(self.tokens):
            self.fail(f"unexpected {self.peek()[1]!r}")
        return source

    def or_term(self):
        parts = [self.and_term()]
        while self.peek() in (("symbol", "+"), ("symbol", "|")):
            self.take()
            parts.append(self.and_term())
        return parts[0] if len(parts) == 1 else "(" + " | ".join(parts) + ")"

    def and_term(self):
        parts = [self.xor_term()]
        while True:
            kind, value = self.peek()
            if kind == "symbol" and value in "*&":
                self.take()
            elif not (kind in ("name", "constant") or value in ("(", "!")):
                break
            parts.append(self.xor_term())
        return parts[0] if len(parts) == 1 else "(" + " & ".join(parts) + ")"

    def xor_term(self):
        parts = [self.unary()]
        while self.peek() == ("symbol", "^"):
            self.take()
            parts.append(self.unary())
        return parts[0] if len(parts) == 1 else "(" + " ^ ".join(parts) + ")"

    def unary(self):
        if self.peek() == ("symbol", "!"):
            self.take()
            return "~" + self.unary()
        operand = self.primary()
        while self.peek() == ("symbol", "'"):
            self.take()
            operand = "~" + operand
        return operand

    def primary(self):
        kind, value = self.take()
        if kind == "name":
            if value not in self.names:
                self.names.append(value)
            return f"v{self.names.index(value)}"
        if kind == "constant":
            return "0" if value == "0" else "-1"
        if (kind, value) == ("symbol", "("):
            source = self.or_term()
            if self.take() != ("symbol", ")"):
                self.fail("missing )")
            return "(" + source + ")"
        self.fail(f"unexpected {value!r}")


def compile_function(text, where):
    expression = Expression(text, where)
    source = expression.parse()
    arguments = ", ".join(f"v{index}" for index in range(len(expression.names)))
    return expression.names, eval(f"lambda {arguments}: {source}")


GROUP_PATTERN = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE_PATTERN = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        try:
            with opener(path, "rt") as handle:
                for line in handle:
                    opens = line.count("{")
                    closes = line.count("}")
                    if opens:
                        match = GROUP_PATTERN.match(line)
                        if opens > 1 or not match:
                            raise InputError(f"{path}: cannot read the group in {line.strip()!r}")
                        kind, name = match.group(1), match.group(2).strip().strip('"')
                        stack.append((kind, name))
                        if kind == "cell" and len(stack) == 2:
                            cell = None if name in cells else cells.setdefault(name, Cell(name))
                        elif kind == "ff" and cell and len(stack) == 3:
                            cell.state = [part.strip() for part in name.split(",")]
                    elif closes == 0 and cell and ":" in line and len(stack) == 3:
                        match = ATTRIBUTE_PATTERN.match(line)
                        if not match:
                            continue
                        attribute, value = match.groups()
                        kind, name = stack[2]
                        if kind in ("pin", "bus"):
                            if attribute == "direction":
                                cell.directions[name] = value
                            elif attribute == "function":
                                cell.functions[name] = value
                            elif attribute == "state_function":
                                cell.clocked_outputs.add(name)
                        elif kind == "ff" and attribute == "next_state":
                            cell.next_state = value
                    for _ in range(closes):
                        if not stack:
                            raise InputError(f"{path}: unbalanced braces")
                        kind, _ = stack.pop()
                        if kind == "cell":
                            cell = None
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        except (EOFError, gzip.BadGzipFile, UnicodeDecodeError) as error:
            raise InputError(f"{path}: {error}")
    return cells


# ============================================================================
# Netlists
# ============================================================================

CONSTANTS = {"1'b0": 0, "1'b1": 1}
INSTANCE_PATTERN = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION_PATTERN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)", re.S)
DECLARATION_PATTERN = re.compile(r"^(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


def clean(name):
    """Netlist and DEF spellings of a name meet without their escapes."""
    name = name.strip()
    if re.fullmatch(r"\d*'[bB][01]", name):
        return "1'b" + name[-1]
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.instances = {}
        self.aliases = {}
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        header = re.search(r"\bmodule\b[^;]*;", text)
        if not header:
            raise InputError(f"{path}: no module")
        body = text[header.end():]
        body = re.sub(r"\bendmodule\b", " ", body)
        for statement in body.split(";"):
            statement = statement.strip()
            if statement:
                self.read_statement(statement)
        if not self.instances:
            raise InputError(f"{path}: no instance")

    def read_statement(self, statement):
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = DECLARATION_PATTERN.match(statement)
            names = [clean(name) for name in match.group(4).split(",")]
            for name in names:
                if match.group(2) is None:
                    bits = [name]
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    step = 1 if high >= low else -1
                    bits = [f"{name}[{index}]" for index in range(low, high + step, step)]
                if keyword == "input":
                    self.inputs.extend(bits)
            return
        if keyword in ("wire", "supply0", "supply1", "tri"):
            return
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise InputError(f"{self.path}: cannot read {statement[:80]!r}")
            self.aliases[clean(match.group(1))] = clean(match.group(2))
            return
        match = INSTANCE_PATTERN.match(statement)
        if not match:
            raise InputError(f"{self.path}: cannot read {statement[:80]!r}")
        master, name, pins = match.groups()
        found = CONNECTION_PATTERN.findall(pins)
        rest = CONNECTION_PATTERN.sub("", pins)
        if rest.replace(",", "").strip() or rest.count(",") != max(len(found) - 1, 0):
            raise InputError(f"{self.path}: cannot read the pins of {name}")
        connections = {}
        for pin, net in found:
            if net.startswith("{"):
                members = [clean(member) for member in net[1:-1].split(",")]
                for index, member in enumerate(members):
                    connections[f"{pin}[{len(members) - 1 - index}]"] = member
            elif net:
                connections[pin] = clean(net)
        self.instances[clean(name)] = (master, connections)


def base_name(name):
    return name.split("$", 1)[0]


# ============================================================================
# Simulation
# ============================================================================

class Stimulus:
    """Random values of the cut points, shared by both netlists."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.values = {}

    def value(self, key):
        if key not in self.values:
            self.values[key] = self.random.getrandbits(self.width)
        return self.values[key]


class Enumeration:
    """Every combination of a few cut points, one vector each."""

    def __init__(self, keys):
        count = len(keys)
        self.width = 1 << count
        self.mask = (1 << self.width) - 1
        self.values = {}
        for index, key in enumerate(sorted(keys, key=repr)):
            if index < 3:
                unit = bytes([(0xAA, 0xCC, 0xF0)[index]])
            else:
                half = 1 << (index - 3)
                unit = b"\x00" * half + b"\xff" * half
            repeat = max(self.width // 8, 1) // len(unit)
            self.values[key] = int.from_bytes(unit * repeat, "little") & self.mask

    def value(self, key):
        if key not in self.values:
            raise InputError(f"cut point {key} is outside the enumerated support")
        return self.values[key]


def register_polarity(cell):
    """1 when the flop's state variable takes D as it is, 0 when inverted."""
    if cell.polarity is None:
        pins, function = cell.function(None)
        if "D" not in pins:
            raise InputError(f"{cell.name}: next state without a D pin")
        cell.polarity = function(*[-1 if pin == "D" else 0 for pin in pins]) & 1
    return cell.polarity


class Circuit:
    """Drivers and registers of a netlist. Registers are known by their
    name without the kind that synthesis appends."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.drivers = {}
        self.registers = {}

        for net in netlist.inputs:
            self.add_driver(net, ("port", net))
        for net, source in netlist.aliases.items():
            self.add_driver(net, ("alias", source))
        for name, (master, connections) in netlist.instances.items():
            cell = library.get(master)
            if cell is None and not connections:
                continue
            if cell is None:
                raise InputError(f"{netlist.path}: no Liberty function of {master} ({name})")
            for pin, net in connections.items():
                direction = cell.directions.get(pin.split("[", 1)[0])
                if direction is None:
                    raise InputError(f"{netlist.path}: {master} has no pin {pin} ({name})")
                if direction == "output":
                    self.add_driver(net, ("cell", name, pin))
            if cell.state:
                register = base_name(name)
                if register in self.registers:
                    raise InputError(f"{netlist.path}: register {register} twice")
                self.registers[register] = name

    def add_driver(self, net, source):
        if net in self.drivers:
            raise InputError(f"{self.netlist.path}: net {net} has two drivers")
        self.drivers[net] = source

    def cell(self, name):
        master, connections = self.netlist.instances[name]
        return self.library[master], connections

    def sources(self, net):
        """Nets that the combinational driver of a net reads."""
        source = self.drivers.get(net)
        if source is None:
            return []
        if source[0] == "alias":
            return [source[1]]
        if source[0] == "cell":
            _, name, pin = source
            cell, connections = self.cell(name)
            if pin in cell.functions and not cell.state:
                pins, _ = cell.function(pin)
                return [connections[argument] for argument in pins if argument in connections]
        return []

    def cut_key(self, net):
        """Stimulus key of a net that a port, a register or a black box drives."""
        source = self.drivers.get(net)
        if source is None or net in CONSTANTS:
            return None
        if source[0] == "port":
            return None if net in FUNCTIONAL_MODE else ("port", net)
        if source[0] == "alias":
            return None
        _, name, pin = source
        cell, _ = self.cell(name)
        bare_pin = pin.split("[", 1)[0]
        if cell.state:
            return ("register", base_name(name))
        if bare_pin not in cell.functions and bare_pin not in cell.clocked_outputs:
            return ("black box", name, pin)
        return None

    def next_state_nets(self, register):
        cell, connections = self.cell(self.registers[register])
        pins, _ = cell.function(None)
        return [connections[pin] for pin in pins if pin in connections]

    def support(self, nets):
        keys = set()
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.cut_key(net)
            if key:
                keys.add(key)
            pending.extend(self.sources(net))
        return keys


class Simulation:
    def __init__(self, circuit, stimulus):
        self.circuit = circuit
        self.stimulus = stimulus
        self.mask = stimulus.mask
        self.values = {}
        self.next_values = {}

    def run(self):
        for net in self.circuit.drivers:
            self.value(net)
        for register in self.circuit.registers:
            self.next_values[register] = self.next_state(register)
        return self

    def state(self, name):
        cell, _ = self.circuit.cell(name)
        captured = self.stimulus.value(("register", base_name(name)))
        return captured if register_polarity(cell) else captured ^ self.mask

    def next_state(self, register):
        """Next value that the flop takes, in the sense of its D pin."""
        cell, connections = self.circuit.cell(self.circuit.registers[register])
        pins, function = cell.function(None)
        arguments = [self.value(connections[pin]) if pin in connections else None for pin in pins]
        if None in arguments:
            return None
        value = function(*arguments) & self.mask
        return value if register_polarity(cell) else value ^ self.mask

    def compute(self, net):
        if net in CONSTANTS:
            return CONSTANTS[net] * self.mask
        source = self.circuit.drivers.get(net)
        if source is None:
            return None
        if source[0] == "port":
            if net in FUNCTIONAL_MODE:
                return FUNCTIONAL_MODE[net] * self.mask
            return self.stimulus.value(("port", net))
        if source[0] == "alias":
            return self.values[source[1]]
        _, name, pin = source
        cell, connections = self.circuit.cell(name)
        bare_pin = pin.split("[", 1)[0]
        if bare_pin in cell.clocked_outputs:
            return None
        if bare_pin not in cell.functions:
            return self.stimulus.value(("black box", name, pin))
        pins, function = cell.function(bare_pin)
        if cell.state:
            variable = self.state(name)
            arguments = {cell.state[0]: variable, cell.state[1]: variable ^ self.mask}
            return function(*[arguments[argument] for argument in pins]) & self.mask
        arguments = [self.values.get(connections.get(argument)) for argument in pins]
        if None in arguments:
            return None
        return function(*arguments) & self.mask

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            missing = [source for source in self.circuit.sources(current) if source not in values]
            if missing:
                if current in visiting:
                    raise InputError(f"{self.circuit.netlist.path}: combinational loop through {current}")
                visiting.add(current)
                stack.extend(missing)
                continue
            values[current] = self.compute(current)
            stack.pop()
        return values[net]


def prove(layout, patched, register, old_net, other_net, form, limit):
    """Checks new D = form(old D, X) on every combination of the cut points
    that the three cones read. Gives the outcome, None where they read more
    than the limit, and the number of cut points."""
    keys = patched.support(patched.next_state_nets(register)) | layout.support([old_net, other_net])
    if len(keys) > limit:
        return None, len(keys)
    stimulus = Enumeration(keys)
    old = Simulation(layout, stimulus)
    new = Simulation(patched, stimulus)
    target = new.next_state(register)
    old_value = old.value(old_net)
    other = old.value(other_net)
    if None in (target, old_value, other):
        return False, len(keys)
    return form.apply(old_value, other, stimulus.mask) == target, len(keys)


def summary(signature, width):
    if signature is None:
        return "unknown"
    ones = bin(signature).count("1")
    return f"{ones:5d}/{width} ones, {signature & 0xFFFFFFFFFFFF:012x}"


# ============================================================================
# Layout
# ============================================================================

class LayoutNet:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.pins = []
        self.wires = set()
        self.vias = set()

    def layers(self):
        return ",".join(sorted(self.wires, key=layer_order) + sorted(self.vias, key=layer_order)) or "none"

    def within_route_layers(self):
        return self.wires <= ROUTE_LAYERS and self.vias <= ROUTE_VIAS


def layer_order(name):
    return (name[0] == "V", int(re.sub(r"\D", "", name) or 0))


VIA_PATTERN = re.compile(r"^VIA(\d)(\d)")
NUMBER_PATTERN = re.compile(r"^-?\d+$")
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SHAPE_WORDS = {"(", ")", "*", "MASK", "VIRTUAL", "TAPER"}


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.sections = set()
        try:
            with open(path) as handle:
                self.read(handle)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        except (ValueError, IndexError) as error:
            raise InputError(f"{path}: cannot read a statement ({error})")
        if self.units is None or self.sections != {"COMPONENTS", "PINS", "NETS"}:
            raise InputError(f"{path}: no units, or a section is missing or not ended")

    def read(self, handle):
        section = None
        statement = []
        net = None
        state = {}
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(words[3])
                elif words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if stripped == f"END {section}":
                if net:
                    self.close_element(net, state)
                    net = None
                self.sections.add(section)
                section = None
                continue
            if section in ("COMPONENTS", "PINS"):
                statement.append(stripped)
                if stripped.endswith(";"):
                    self.read_place(section, " ".join(statement))
                    statement = []
                continue
            words = stripped.split()
            if words and words[0] == "-":
                if net:
                    self.close_element(net, state)
                net = LayoutNet(words[1])
                self.nets[clean(words[1])] = net
                state = {"header": True, "layer": None, "points": 0, "rect": False, "expect": None}
                words = words[2:]
            if net is None:
                continue
            self.read_net_words(net, state, words)

    def read_place(self, section, text):
        words = text.split()
        if words[0] != "-":
            raise InputError(f"{self.path}: cannot read {text[:80]!r}")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]))
                break
        if section == "COMPONENTS":
            self.components[clean(words[1])] = (words[1], words[2], place)
        else:
            self.ports[clean(words[1])] = place

    def read_net_words(self, net, state, words):
        index = 0
        while index < len(words):
            word = words[index]
            if state["header"]:
                if word == "(":
                    net.pins.append((clean(words[index + 1]), words[index + 2]))
                    index += 4
                    continue
                if word in ("+", ";"):
                    state["header"] = False
                else:
                    raise InputError(f"{self.path}: net {net.name}: cannot read {word!r}")
            if word == "+" or word == ";":
                self.close_element(net, state)
                state["expect"] = "keyword"
            elif state["expect"] == "keyword":
                state["expect"] = "layer" if word in ROUTE_KEYWORDS else ("use" if word == "USE" else None)
            elif state["expect"] == "use":
                net.use = word
                state["expect"] = None
            elif word == "NEW":
                self.close_element(net, state)
                state["expect"] = "layer"
            elif state["expect"] == "layer":
                state.update(layer=word, points=0, rect=False, expect="shape")
            elif state["expect"] == "shape":
                if word == "(":
                    state["points"] += 1
                elif word == "RECT":
                    state["rect"] = True
                    index += 6
                elif word not in SHAPE_WORDS and not NUMBER_PATTERN.match(word):
                    match = VIA_PATTERN.match(word)
                    if not match:
                        raise InputError(f"{self.path}: net {net.name}: via {word} of unknown layers")
                    net.vias.add(f"V{match.group(1)}")
            index += 1

    def close_element(self, net, state):
        if state.get("layer") and (state["points"] >= 2 or state["rect"]):
            net.wires.add(state["layer"])
        state["layer"] = None

    def place(self, component):
        entry = self.components.get(component)
        if entry is None or entry[2] is None:
            raise InputError(f"{self.path}: component {component} is not placed")
        return entry[2]

    def distance(self, first, second):
        return (abs(first[0] - second[0]) + abs(first[1] - second[1])) / self.units

    def nearest_pin(self, net, place):
        best = float("inf")
        for component, pin in net.pins:
            if component == "PIN":
                pin_place = self.ports.get(clean(pin))
            else:
                pin_place = self.place(component)
            if pin_place:
                best = min(best, self.distance(pin_place, place))
        return best


# ============================================================================
# Corrections
# ============================================================================

class Form:
    """A correction new D = gate(old D, X), with an inverter on one input
    where the gate alone does not fit."""

    def __init__(self, kind, pins, function, inverted):
        self.kind = kind
        self.pins = pins
        self.function = function
        self.inverted = inverted
        self.kinds = [kind] + ([INVERTER_KIND] if inverted else [])
        # An exclusive or keeps no care set, so one wrong vector anywhere
        # breaks it; the and and or gates are tried first.
        self.rank = (len(self.kinds), kind == "xor2")

    def apply(self, old, other, mask):
        if self.inverted == "D":
            old ^= mask
        elif self.inverted == "X":
            other ^= mask
        return self.function(old, other) & mask

    def text(self):
        old = "!D" if self.inverted == "D" else "D"
        other = "!X" if self.inverted == "X" else "X"
        return f"{self.kind}({old}, {other})"

    def constraint(self, old, target, mask):
        """Vectors on which X is fixed, and its values there, or None."""
        with_zero = ~(self.apply(old, 0, mask) ^ target) & mask
        with_one = ~(self.apply(old, mask, mask) ^ target) & mask
        if (with_zero | with_one) != mask:
            return None
        care = with_zero ^ with_one
        return care, with_one & care


def spare_forms(library, spare_masters):
    """Correction forms from the Liberty functions of the spare masters."""
    forms = []
    for inverted in (None, "X", "D"):
        for kind in GATE_KINDS:
            if kind not in spare_masters:
                continue
            if inverted and INVERTER_KIND not in spare_masters:
                continue
            cell = library[spare_masters[kind]]
            inputs = sorted(pin for pin, direction in cell.directions.items() if direction == "input")
            outputs = list(cell.functions)
            if len(inputs) != 2 or len(outputs) != 1:
                raise InputError(f"{cell.name}: spare {kind} is not a two-input gate")
            pins, function = cell.function(outputs[0])
            order = [inputs.index(pin) for pin in pins]

            def gate(old, other, function=function, order=order):
                return function(*[(old, other)[position] for position in order])

            forms.append(Form(kind, inputs + outputs, gate, inverted))
    return forms


def check_single(library, spare_masters, kind, inverts):
    """Input and output pins of the inverter or the buffer, after checking
    its function."""
    master = spare_masters.get(kind)
    if master is None:
        return None
    cell = library[master]
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    if len(inputs) != 1 or len(cell.functions) != 1:
        raise InputError(f"{master}: spare {kind} is not a one-input cell")
    output = next(iter(cell.functions))
    _, function = cell.function(output)
    if function(0) & 1 != int(inverts) or function(-1) & 1 != int(not inverts):
        raise InputError(f"{master}: spare {kind} does not {'invert' if inverts else 'repeat'} its input")
    return inputs[0], output


def short_name(register, taken):
    leaf = base_name(register).rsplit(".", 1)[-1]
    name = re.sub(r"\W+", "_", leaf.replace("]", "")).strip("_")
    if name in taken:
        name = re.sub(r"\W+", "_", base_name(register).replace("]", "")).strip("_")
    taken.add(name)
    return name


# ============================================================================
# Spares
# ============================================================================

def free_spares(layout, library):
    """Unused spares by kind: every input on its cluster's tie net and the
    output open."""
    pins_by_spare = {}
    for net in layout.nets.values():
        for component, pin in net.pins:
            if component.startswith("spare_"):
                pins_by_spare.setdefault(component, []).append((pin, net.name))
    spares = {}
    masters = {}
    for name, (def_name, master, place) in layout.components.items():
        match = SPARE_PATTERN.match(name)
        if not match or match.group(2) == "tie":
            continue
        kind = match.group(2)
        if masters.setdefault(kind, master) != master:
            raise InputError(f"{layout.path}: spare {kind} is both {masters[kind]} and {master}")
        if master not in library:
            raise InputError(f"no Liberty function of the spare master {master}")
        inputs = {pin for pin, direction in library[master].directions.items() if direction == "input"}
        tie = f"spare_{match.group(1)}_low"
        connections = pins_by_spare.get(name, [])
        if {pin for pin, net in connections if net == tie} == inputs and len(connections) == len(inputs):
            spares.setdefault(kind, []).append((def_name, place, tie))
    return spares, masters


Choice = namedtuple("Choice", "kind name place tie distance")


def tap_estimate(layout, change, spares):
    """Upper bound of a direct tap's new wire on the X net (um)."""
    reach = 0.0
    for kind in change["form"].kinds:
        distances = [layout.distance(place, change["place"]) for _, place, _ in spares.get(kind, [])]
        if distances:
            reach = max(reach, min(distances))
    return change["x_distance"] + reach


def assign_buffers(layout, changes, spares, pins):
    """Gives each X net that two or more corrections read, or that one
    would read over more than DIRECT_TAP_UM of new wire, the free buffer
    nearest to the net's pins, settling the shortest distance first."""
    readers = {}
    for change in changes:
        readers.setdefault(change["x_def"], []).append(change)
    tapped = {net: group for net, group in readers.items()
              if len(group) > 1 or tap_estimate(layout, group[0], spares) > DIRECT_TAP_UM}
    if tapped and pins is None:
        return None
    buffers = []
    taken = set()
    buffered = set()
    while len(buffers) < len(tapped):
        best = None
        for net in tapped:
            if net in buffered:
                continue
            for name, place, tie in spares.get(BUFFER_KIND, []):
                if name in taken:
                    continue
                distance = layout.nearest_pin(layout.nets[clean(net)], place)
                if best is None or (distance, name) < best[:2]:
                    best = (distance, name, net, place, tie)
        if best is None:
            return None
        distance, name, net, place, tie = best
        taken.add(name)
        buffered.add(net)
        label = re.sub(r"\W+", "_", clean(net).replace("]", "")).strip("_")
        buffer = {"x_def": net, "cell": Choice(BUFFER_KIND, name, place, tie, distance),
                  "net": f"eco2_{label}_buffered", "pins": pins, "changes": tapped[net]}
        for change in tapped[net]:
            change["buffer"] = buffer
        buffers.append(buffer)
    return buffers


def assign_spares(layout, changes, spares):
    """Gives each needed cell the nearest free spare of its kind to the
    flop, settling the shortest of all such distances first."""
    slots = [(change, kind) for change in changes for kind in change["form"].kinds]
    taken = set()
    chosen = {}
    while len(chosen) < len(slots):
        best = None
        for slot, (change, kind) in enumerate(slots):
            if slot in chosen:
                continue
            for name, place, tie in spares.get(kind, []):
                if name in taken:
                    continue
                distance = layout.distance(place, change["place"])
                if best is None or (distance, name) < best[:2]:
                    best = (distance, name, slot)
        if best is None:
            return False
        nearest, _, slot = best
        change, kind = slots[slot]

        # A buffered correction takes the spare nearest its buffer among
        # those within the slack of the nearest to the flop, because a few
        # um more to the flop can save most of a cluster pitch on the
        # buffered net.
        buffer = change.get("buffer")
        slack = BUFFER_SLACK if buffer else 0.0
        candidates = []
        for name, place, tie in spares[kind]:
            distance = layout.distance(place, change["place"])
            if name not in taken and distance <= nearest + slack:
                to_buffer = layout.distance(place, buffer["cell"].place) if buffer else 0.0
                candidates.append((to_buffer, distance, name, place, tie))
        _, distance, name, place, tie = min(candidates)
        taken.add(name)
        chosen[slot] = (name, place, tie, distance)
    for slot, (change, kind) in enumerate(slots):
        change.setdefault("spares", []).append(Choice(kind, *chosen[slot]))
    return True


# ============================================================================
# Outputs
# ============================================================================

TCL_HEADER = """\
# Written by flow/eco2_plan.py from the layout and the patched synthesis; do not edit

set block [ord::get_db_block]

proc eco2_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1300 "ECO2: instance $name is not in the design."
  }
  return $inst
}

proc eco2_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1301 "ECO2: net $name is not in the design."
  }
  return $net
}

# Moves a pin to a net after checking the net it leaves
proc eco2_move {inst pin from to} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1302 "ECO2: [$inst getName] has no pin $pin."
  }
  set current [$iterm getNet]
  set current_name [expr {$current eq "NULL" ? "" : [$current getName]}]
  if {$current_name ne $from} {
    utl::error FLW 1303 "ECO2: [$inst getName]/$pin is on {$current_name}, not {$from}."
  }
  if {$current ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $to
}

proc eco2_new_net {block name} {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 1304 "ECO2: net $name is already in the design."
  }
  return [odb::dbNet_create $block $name]
}
"""


def braced(word):
    return "{" + word + "}"


def write_tcl(path, changes, buffers):
    lines = [TCL_HEADER]
    for buffer in buffers:
        cell = buffer["cell"]
        buffer_input, buffer_output = buffer["pins"]
        lines.append("# " + "-" * 76)
        lines.append(f"# {buffer['x_def']} to {len(buffer['changes'])} corrections through {cell.name}")
        lines.append("# " + "-" * 76)
        lines.append("")
        lines.append(f"set x        [eco2_net $block {braced(buffer['x_def'])}]")
        lines.append(f"set buffer   [eco2_inst $block {braced(cell.name)}]")
        lines.append(f"set buffered [eco2_new_net $block {buffer['net']}]")
        lines.append("")
        lines.append("$buffer setDoNotTouch 0")
        lines.append(f"eco2_move $buffer {buffer_input} {braced(cell.tie)} $x")
        lines.append(f"eco2_move $buffer {buffer_output} {{}} $buffered")
        lines.append("$buffer setDoNotTouch 1")
        lines.append("")

    for change in changes:
        flop = change["flop_def"]
        form = change["form"]
        buffer = change.get("buffer")
        x_net = buffer["net"] if buffer else change["x_def"]
        through = f" through {buffer['cell'].name}" if buffer else ""
        lines.append("# " + "-" * 76)
        lines.append(f"# {change['register']}: D = {form.text()}, X = {change['x_def']}{through}")
        lines.append("# " + "-" * 76)
        lines.append("")
        lines.append(f"set flop     [eco2_inst $block {braced(flop)}]")
        lines.append(f"set old_d    [eco2_net $block {braced(change['old_def'])}]")
        lines.append(f"set x        [eco2_net $block {braced(x_net)}]")
        gate = change["spares"][0]
        inverter = change["spares"][1] if len(change["spares"]) > 1 else None
        lines.append(f"set gate     [eco2_inst $block {braced(gate.name)}]")
        if inverter:
            lines.append(f"set inverter [eco2_inst $block {braced(inverter.name)}]")
        lines.append(f"set new      [eco2_new_net $block {change['new_net']}]")
        if inverter:
            lines.append(f"set inverted [eco2_new_net $block {change['inverted_net']}]")
        lines.append("")

        spares = ["$gate"] + (["$inverter"] if inverter else [])
        for spare in spares:
            lines.append(f"{spare} setDoNotTouch 0")
        gate_inputs, gate_output = form.pins[:2], form.pins[2]
        old_source = "$inverted" if form.inverted == "D" else "$old_d"
        other_source = "$inverted" if form.inverted == "X" else "$x"
        lines.append(f"eco2_move $gate {gate_inputs[0]} {braced(gate.tie)} {old_source}")
        lines.append(f"eco2_move $gate {gate_inputs[1]} {braced(gate.tie)} {other_source}")
        if inverter:
            inverter_input, inverter_output = change["inverter_pins"]
            source = "$old_d" if form.inverted == "D" else "$x"
            lines.append(f"eco2_move $inverter {inverter_input} {braced(inverter.tie)} {source}")
            lines.append(f"eco2_move $inverter {inverter_output} {{}} $inverted")
        lines.append(f"eco2_move $gate {gate_output} {{}} $new")
        lines.append(f"eco2_move $flop D {braced(change['old_def'])} $new")
        for spare in spares:
            lines.append(f"{spare} setDoNotTouch 1")
        lines.append("")
    cells = sum(len(change["spares"]) for change in changes) + len(buffers)
    lines.append(f'utl::info FLW 1305 "ECO2: {len(changes)} registers corrected '
                 f'with {cells} spare cells, {len(buffers)} of them buffers."')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_report(path, changes, layout):
    columns = ["register", "x_um", "y_um", "old_d_net", "function", "x_net", "x_layers",
               "x_distance_um", "spares", "spare_places_um", "spare_distances_um", "new_nets",
               "buffer", "buffer_place_um", "buffer_x_distance_um", "buffer_nets"]
    rows = ["\t".join(columns)]
    for change in changes:
        x, y = change["place"]
        spares = change["spares"]
        scale = layout.units
        buffer = change.get("buffer")
        if buffer:
            cell = buffer["cell"]
            buffer_columns = [cell.name, f"({cell.place[0] / scale:.3f} {cell.place[1] / scale:.3f})",
                              f"{cell.distance:.3f}", f"{buffer['x_def']},{buffer['net']}"]
        else:
            buffer_columns = ["-"] * 4
        rows.append("\t".join([
            change["register"],
            f"{x / scale:.3f}", f"{y / scale:.3f}",
            change["old_def"],
            change["form"].text(),
            change["x_def"],
            change["x_layers"],
            f"{change['x_distance']:.3f}",
            ",".join(spare.name for spare in spares),
            ",".join(f"({spare.place[0] / scale:.3f} {spare.place[1] / scale:.3f})" for spare in spares),
            ",".join(f"{spare.distance:.3f}" for spare in spares),
            ",".join([change["new_net"]] + ([change["inverted_net"]] if len(spares) > 1 else [])),
            *buffer_columns,
        ]))
    write_lines(path, rows)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the spare-cell layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the spare-cell layout")
    parser.add_argument("--patched", required=True, help="synthesis of the patched sources")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--proof-inputs", type=int, default=24,
                        help="most cut points that a correction's proof enumerates")
    parser.add_argument("--out-tcl", required=True)
    parser.add_argument("--out-nets", required=True)
    parser.add_argument("--out-used", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        return plan(args)
    except InputError as error:
        print(f"eco2_plan: {error}", file=sys.stderr)
        return 2
    except OSError as error:
        print(f"eco2_plan: cannot write {error.filename}: {error.strerror}", file=sys.stderr)
        return 2


def plan(args):
    start = time.time()

    # Inputs
    library = read_liberty(args.liberty)
    layout_netlist = Netlist(args.layout)
    patched_netlist = Netlist(args.patched)
    layout = Layout(args.def_file)
    print(f"eco2_plan: {len(library)} Liberty cells, layout {len(layout_netlist.instances)} instances, "
          f"patched synthesis {len(patched_netlist.instances)}, DEF {len(layout.components)} "
          f"components and {len(layout.nets)} nets ({time.time() - start:.1f} s)")

    # Both netlists on the same random vectors
    layout_circuit = Circuit(layout_netlist, library)
    patched_circuit = Circuit(patched_netlist, library)
    stimulus = Stimulus(args.vectors, args.seed)
    mask = stimulus.mask
    old_run = Simulation(layout_circuit, stimulus).run()
    new_run = Simulation(patched_circuit, stimulus).run()
    print(f"eco2_plan: {len(patched_circuit.registers)} registers simulated on {args.vectors} vectors "
          f"({time.time() - start:.1f} s)")

    # Changed registers
    failures = []
    changed = []
    for register in sorted(patched_circuit.registers):
        if register not in layout_circuit.registers:
            failures.append(f"{register} is not in the layout, so it needs base masks")
            continue
        old_value = old_run.next_values[register]
        new_value = new_run.next_values[register]
        if old_value is None or new_value is None:
            raise InputError(f"next state of {register} cannot be evaluated")
        if old_value != new_value:
            changed.append(register)
    layout_only = sorted(set(layout_circuit.registers) - set(patched_circuit.registers))
    if layout_only:
        print(f"eco2_plan: {len(layout_only)} layout registers are not in the patched synthesis, "
              f"first {layout_only[0]}")

    print(f"eco2_plan: {len(changed)} registers differ in their next state")
    for register in changed:
        old_value = old_run.next_values[register]
        new_value = new_run.next_values[register]
        differ = bin(old_value ^ new_value).count("1")
        print(f"  {register}\n    old {summary(old_value, args.vectors)}\n"
              f"    new {summary(new_value, args.vectors)}\n    differ on {differ} vectors")

    # Spares and the forms they can build
    spares, spare_masters = free_spares(layout, library)
    inverter_pins = check_single(library, spare_masters, INVERTER_KIND, True)
    # The buffer repeats X, so each proof over X holds for the buffered net
    buffer_pins = check_single(library, spare_masters, BUFFER_KIND, False)
    forms = spare_forms(library, spare_masters)
    print("eco2_plan: free spares " + ", ".join(f"{kind} {len(spares.get(kind, []))}"
                                                for kind in GATE_KINDS + [INVERTER_KIND, BUFFER_KIND]))

    # Nets that may serve as X
    excluded = set()
    for net in layout.nets.values():
        if net.use != "SIGNAL" or any(component.startswith("spare_") for component, _ in net.pins):
            excluded.add(clean(net.name))
    candidates = [(net, value) for net, value in old_run.values.items()
                  if value is not None and net in layout.nets and net not in excluded
                  and value not in (0, mask)]

    # Correction of each changed register
    changes = []
    taken_names = set()
    for register in changed:
        flop = layout_circuit.registers[register]
        _, connections = layout_netlist.instances[flop]
        old_net = connections.get("D")
        layout_old_net = layout.nets.get(old_net)
        if layout_old_net is None or (flop, "D") not in layout_old_net.pins:
            raise InputError(f"DEF and netlist disagree on the D net of {flop}")
        place = layout.place(flop)
        old_value = old_run.value(old_net)
        if old_value != old_run.next_values[register]:
            failures.append(f"{register}: the D net {old_net} is not the next state in functional mode")
            continue

        # Nets that fit the vectors, best first
        found = []
        target = new_run.next_values[register]
        for form in forms:
            constraint = form.constraint(old_value, target, mask)
            if constraint is None:
                continue
            care, required = constraint
            for net, value in candidates:
                if net != old_net and (value & care) == required:
                    layout_net = layout.nets[net]
                    found.append({
                        "form": form, "net": net, "care": bin(care).count("1"),
                        "within": layout_net.within_route_layers(),
                        "distance": layout.nearest_pin(layout_net, place),
                    })
        found.sort(key=lambda entry: (entry["form"].rank, not entry["within"], entry["distance"],
                                      forms.index(entry["form"]), entry["net"]))

        # The first that holds on every combination of its cones' inputs
        best = None
        disproved = 0
        too_large = 0
        for entry in found:
            holds, inputs = prove(layout_circuit, patched_circuit, register, old_net,
                                  entry["net"], entry["form"], args.proof_inputs)
            if holds:
                best = entry
                best["inputs"] = inputs
                break
            if holds is None:
                too_large += 1
            else:
                disproved += 1
        if best is None:
            failures.append(f"{register}: no existing net corrects it with the spare gates "
                            f"({len(found)} fit the vectors, {disproved} disproved, "
                            f"{too_large} with cones of more than {args.proof_inputs} inputs)")
            continue
        name = short_name(register, taken_names)
        x_net = layout.nets[best["net"]]
        changes.append({
            "register": register, "flop_def": layout.components[flop][0], "place": place,
            "old_def": layout_old_net.name, "form": best["form"], "x_def": x_net.name,
            "x_layers": x_net.layers(), "x_distance": best["distance"],
            "new_net": f"eco2_{name}", "inverted_net": f"eco2_{name}_inverted",
            "inverter_pins": inverter_pins, "fitting": len(found), "disproved": disproved,
            "too_large": too_large, "care": best["care"], "inputs": best["inputs"],
        })

    # One buffer on each X net that several corrections read or that one
    # reads from afar, so that the net gains a single input near its own pins
    buffers = assign_buffers(layout, changes, spares, buffer_pins)
    if buffers is None:
        buffers = []
        failures.append("too few free spare buffers for the buffered X nets")
    if changes and not assign_spares(layout, changes, spares):
        failures.append("too few free spare cells of the needed kinds")

    if failures:
        for failure in failures:
            print(f"eco2_plan: cannot correct {failure}", file=sys.stderr)
        return 1

    # Edits, nets, spares and report
    nets = []
    for buffer in buffers:
        nets += [buffer["x_def"], buffer["net"], buffer["cell"].tie]
    for change in changes:
        nets += [change["old_def"], change["x_def"], change["new_net"]]
        if len(change["spares"]) > 1:
            nets.append(change["inverted_net"])
        nets += [spare.tie for spare in change["spares"]]
    nets = list(dict.fromkeys(nets))
    used = [buffer["cell"].name for buffer in buffers]
    used += [spare.name for change in changes for spare in change["spares"]]
    write_tcl(args.out_tcl, changes, buffers)
    write_lines(args.out_nets, nets)
    write_lines(args.out_used, used)
    write_report(args.report, changes, layout)

    print(f"eco2_plan: {len(changes)} corrections and {len(buffers)} buffers, {len(nets)} nets touched "
          f"({time.time() - start:.1f} s)")
    scale = layout.units
    for buffer in buffers:
        cell = buffer["cell"]
        print(f"  {buffer['x_def']}: {cell.name} at ({cell.place[0] / scale:.3f} {cell.place[1] / scale:.3f}), "
              f"{cell.distance:.1f} um from the net's nearest pin\n"
              f"    drives {buffer['net']} to {len(buffer['changes'])} corrections")
    for change in changes:
        buffer = change.get("buffer")
        spare_text = ", ".join(f"{spare.name} at {spare.distance:.1f} um" for spare in change["spares"])
        through = ""
        if buffer:
            through = f" through {buffer['cell'].name}"
            spare_text += (f", {layout.distance(change['spares'][0].place, buffer['cell'].place):.1f} um "
                           f"from the buffer")
        print(f"  {change['register']}: D = {change['form'].text()}, X = {change['x_def']}{through}\n"
              f"    X on {change['x_layers']}, its nearest pin {change['x_distance']:.1f} um away, "
              f"fixed on {change['care']} of {args.vectors} vectors\n"
              f"    proved on all {1 << change['inputs']} values of {change['inputs']} cut points; "
              f"{change['fitting']} nets fit the vectors, {change['disproved']} disproved and "
              f"{change['too_large']} too large before it\n"
              f"    {spare_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
