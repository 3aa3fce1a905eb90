#!/usr/bin/env python3
# ============================================================================
# eco1_cones.py
# New registers' logic cones from the patched synthesis
# ============================================================================

"""Writes the cells and nets that the ECO adds to the routed layout.

The registers of the patched netlist that the layout lacks are new. Each
one's data cone is copied up to the registers and ports that both netlists
hold, which the layout keeps under their synthesis names. Register names
from synthesis end in a kind such as $_DFFE_PP_, which is dropped when a
leaf is looked up, because a change of a register's enable may change it.
"""

import argparse
import re
import sys
from collections import Counter

CELL_PATTERN = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN_PATTERN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
REGISTER_PATTERN = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


def read_output_pins(lef_files):
    """Output pin names of every macro in the LEF files."""
    outputs = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_netlist(path, outputs, plain=True):
    """Instances (master, pins) and the driver of each net. A plain netlist
    has no assign statements, which would join nets that the cones follow."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    drivers = {}
    for master, name, pins in CELL_PATTERN.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        if master not in outputs:
            raise SystemExit(f"eco1_cones: {path}: no LEF view of {master} ({name})")
        name = name[1:] if name.startswith("\\") else name
        connections = dict(PIN_PATTERN.findall(pins))
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if pin in outputs[master] and net:
                drivers[net] = (name, pin)
    assigns = re.findall(r"^\s*assign\s", body, re.M)
    if assigns and plain:
        raise SystemExit(f"eco1_cones: {path}: {len(assigns)} assign statements are not read")
    return instances, drivers


def base_name(name):
    return name.split("$", 1)[0]


def layout_name(name):
    """The layout database escapes the brackets of a flattened name."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesis of the patched sources")
    parser.add_argument("--layout", required=True, help="netlist of the release layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True, help="Tcl lists for the ECO script")
    args = parser.parse_args()

    outputs = read_output_pins(args.lef)
    patched, drivers = read_netlist(args.patched, outputs)
    # The layout is read for its register names alone
    layout, _ = read_netlist(args.layout, outputs, plain=False)

    layout_registers = {}
    for name, (master, _) in layout.items():
        if REGISTER_PATTERN.match(master):
            layout_registers.setdefault(base_name(name), []).append(name)

    # New registers
    new_registers = sorted(name for name, (master, _) in patched.items()
                           if REGISTER_PATTERN.match(master) and base_name(name) not in layout_registers)
    if not new_registers:
        raise SystemExit("eco1_cones: the patched netlist has no new register")

    # Cones, from each new register's data pin back to registers and ports
    gates = set()
    leaves = {}
    clock_nets = Counter()
    pending = []
    for register in new_registers:
        master, connections = patched[register]
        pending.append(connections["D"])
        clock_nets[connections["CLK"]] += 1
    visited_nets = set()
    while pending:
        net = pending.pop()
        if net in visited_nets:
            continue
        visited_nets.add(net)
        if net not in drivers:
            leaves[net] = ("port", net)
            continue
        name, pin = drivers[net]
        master, connections = patched[name]
        if REGISTER_PATTERN.match(master) or master.startswith(("ICG", "fakeregfile")):
            if name in new_registers:
                continue
            matches = layout_registers.get(base_name(name), [])
            if len(matches) != 1:
                raise SystemExit(f"eco1_cones: leaf register {name} is in the layout {len(matches)} times")
            leaves[net] = ("register", matches[0], pin)
            continue
        if name in gates:
            continue
        gates.add(name)
        for input_pin, input_net in connections.items():
            if input_pin not in outputs[master]:
                pending.append(input_net)

    if len(clock_nets) != 1 or next(iter(clock_nets)) != "core_clk":
        raise SystemExit(f"eco1_cones: new registers are clocked by {dict(clock_nets)}, not core_clk alone")
    for net, leaf in leaves.items():
        if leaf[0] == "port" and net not in ("rst_n", "test_mode", "scan_en"):
            raise SystemExit(f"eco1_cones: cone leaf {net} is neither a register nor a known input")

    # Names in the layout: registers keep theirs, gates and nets are numbered
    cells = [(layout_name(name), patched[name][0]) for name in new_registers]
    gate_names = {}
    for index, name in enumerate(sorted(gates)):
        gate_names[name] = f"{args.prefix}_cell_{index}"
        cells.append((gate_names[name], patched[name][0]))

    def new_name(name):
        return gate_names.get(name, layout_name(name))

    # Every net that a new cell reads or drives, with its new pins
    net_pins = {}
    for name in new_registers + sorted(gates):
        master, connections = patched[name]
        for pin, net in connections.items():
            if name in new_registers and pin == "CLK":
                continue
            if not net:
                continue
            net_pins.setdefault(net, []).append((new_name(name), pin))

    new_nets = []
    taps = []
    net_index = 0
    for net in sorted(net_pins):
        pins = net_pins[net]
        if net in leaves:
            taps.append((leaves[net], pins))
            continue
        if net not in drivers:
            raise SystemExit(f"eco1_cones: net {net} has no driver")
        new_nets.append((f"{args.prefix}_net_{net_index}", pins))
        net_index += 1

    def braced(word):
        return "{" + word + "}"

    def pin_list(pins):
        return braced(" ".join(braced(f"{braced(inst)} {pin}") for inst, pin in pins))

    with open(args.out, "w") as handle:
        handle.write("# Written by flow/eco1_cones.py from the patched synthesis; do not edit\n\n")
        handle.write("set eco1_registers {\n")
        for name in new_registers:
            handle.write(f"  {braced(layout_name(name))}\n")
        handle.write("}\n\n")
        handle.write("set eco1_cells {\n")
        for name, master in cells:
            handle.write(f"  {braced(braced(name) + ' ' + master)}\n")
        handle.write("}\n\n")
        handle.write("# Net, then its pins on new cells\n")
        handle.write("set eco1_nets {\n")
        for name, pins in new_nets:
            handle.write(f"  {braced(name + ' ' + pin_list(pins))}\n")
        handle.write("}\n\n")
        handle.write("# Existing register output or input port, then the new loads on it\n")
        handle.write("set eco1_taps {\n")
        for leaf, loads in taps:
            if leaf[0] == "register":
                source = braced(f"register {braced(layout_name(leaf[1]))} {leaf[2]}")
            else:
                source = braced(f"port {leaf[1]}")
            handle.write(f"  {braced(source + ' ' + pin_list(loads))}\n")
        handle.write("}\n")

    masters = Counter(master for _, master in cells)
    print(f"eco1_cones: {len(new_registers)} new registers, {len(gates)} gates, "
          f"{len(new_nets)} new nets, {len(taps)} taps on existing registers and ports")
    for master, count in masters.most_common():
        print(f"  {count:5d} {master}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
