#!/usr/bin/env python3
# ============================================================================
# scan_chain_sim.py
# Scan shift testbench and cell aliases for netlist simulation
# ============================================================================

import argparse
import random
import re
import sys
from pathlib import Path

# Longest chain that the specification allows
CHAIN_LIMIT = 500

SHIFT_PERIOD_NS = 10.0


def fail(message):
    print(f"scan chains: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Netlist
# ============================================================================

def plain_name(name):
    """Instance name without the escapes of DEF or Verilog."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Netlist:
    """Cells, instances and ports of a flat gate-level netlist."""

    def __init__(self, path, top):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.top = top
        self.ports = {}
        self.instances = {}
        self.cell_pins = {}
        self.modules = set()
        module = None
        for statement in text.split(";"):
            statement = statement.strip()
            while statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                module = None
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word == "module":
                module = re.match(r"module\s+(\S+?)\s*[(#]", statement + "(").group(1)
                self.modules.add(module)
                continue
            if module != top:
                continue
            if word in ("input", "output", "inout"):
                found = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)",
                                 statement, re.S)
                width = 1
                if found.group(2) is not None:
                    width = abs(int(found.group(2)) - int(found.group(3))) + 1
                for port in found.group(4).split(","):
                    self.ports[port.strip()] = (found.group(1), width)
                continue
            if word in ("wire", "assign", "reg", "supply0", "supply1", "tri"):
                continue
            found = re.match(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$",
                             statement, re.S)
            if found is None:
                fail(f"cannot read the statement '{statement[:80]}'")
            cell = found.group(1)
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3)))
            self.instances[plain_name(found.group(2))] = (cell, pins)
            self.cell_pins.setdefault(cell, set()).update(pins)
        if top not in self.modules:
            fail(f"{path} has no module {top}")

    def cells(self):
        return sorted(self.cell_pins)


# ============================================================================
# Cell models and aliases
# ============================================================================

def read_models(paths):
    """Module name to its ordered (direction, port) list in the cell models."""
    models = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"//[^\n]*", "", text)
        for found in re.finditer(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            name = found.group(1)
            order = [port.strip() for port in (found.group(2) or "").split(",") if port.strip()]
            direction = {}
            for declared in re.finditer(r"\b(input|output|inout)\b\s*(?:reg\s+|wire\s+)?([^;]*);", found.group(3)):
                for port in declared.group(2).split(","):
                    direction[port.strip()] = declared.group(1)
            models[name] = [(direction.get(port, "inout"), port) for port in order]
    return models


def alias_text(netlist_cells, pins_of_cell, models, model_names):
    """Wrappers for the cells that the models know only in another flavour."""
    lines = [
        "// Cell aliases written for one netlist simulation",
        "",
    ]
    missing = []
    for cell in netlist_cells:
        if cell in model_names:
            continue
        base = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)
        if base in models:
            ports = models[base]
            lines.append(f"module {cell} ({', '.join(port for _, port in ports)});")
            for direction, port in ports:
                lines.append(f"  {direction} {port};")
            connections = ", ".join(f".{port}({port})" for _, port in ports)
            lines.append(f"  {base} u_cell ({connections});")
            lines.append("endmodule")
            lines.append("")
        elif not pins_of_cell[cell]:
            # Tap, filler and decap cells have no function
            lines.append(f"module {cell};")
            lines.append("endmodule")
            lines.append("")
        else:
            missing.append(cell)
    if missing:
        fail(f"no model for the cells {', '.join(missing)}")
    return "\n".join(lines)


def write_aliases(netlist, model_paths, extra_modules, output):
    models = read_models(model_paths)
    known = set(models) | set(extra_modules) | netlist.modules
    output.write_text(alias_text(netlist.cells(), netlist.cell_pins, models, known))


# ============================================================================
# Chain list
# ============================================================================

def read_chains(path):
    """Chains of the list: index to (scan_in, flops in shift order, scan_out)."""
    if not Path(path).is_file():
        fail(f"no chain list {path}")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) != 3:
            fail(f"{path}:{number}: expected 'chain place name'")
        chain = int(fields[0])
        entry = chains.setdefault(chain, {"in": None, "flops": [], "out": None})
        if fields[1] in ("in", "out"):
            entry[fields[1]] = plain_name(fields[2])
        else:
            place = int(fields[1])
            if place != len(entry["flops"]) + 1:
                fail(f"{path}:{number}: chain {chain} place {place} out of order")
            entry["flops"].append(plain_name(fields[2]))
    return chains


def check_chains(chains, netlist):
    """Faults of the list against the netlist, before any simulation."""
    faults = []
    width = netlist.ports.get("scan_in", ("input", 0))[1]
    if netlist.ports.get("scan_out", ("output", 0))[1] != width or width == 0:
        faults.append("scan_in and scan_out differ in width or are missing")
    for chain in range(width):
        if chain not in chains:
            faults.append(f"scan_in[{chain}] has no chain in the list")
            continue
        entry = chains[chain]
        if entry["in"] != f"scan_in[{chain}]" or entry["out"] != f"scan_out[{chain}]":
            faults.append(f"chain {chain} runs from {entry['in']} to {entry['out']}")
        if not entry["flops"]:
            faults.append(f"chain {chain} is empty")
        if len(entry["flops"]) > CHAIN_LIMIT:
            faults.append(f"chain {chain} holds {len(entry['flops'])} flops, over {CHAIN_LIMIT}")
    for chain in chains:
        if not 0 <= chain < width:
            faults.append(f"chain {chain} of the list has no scan port")

    listed = set()
    for chain, entry in chains.items():
        for flop in entry["flops"]:
            if flop in listed:
                faults.append(f"{flop} is listed twice")
            listed.add(flop)
            if flop not in netlist.instances:
                faults.append(f"{flop} of chain {chain} is not in the netlist")
            elif "SI" not in netlist.instances[flop][1]:
                faults.append(f"{flop} of chain {chain} has no scan input")
    for name, (cell, pins) in netlist.instances.items():
        if "SI" in pins and name not in listed:
            faults.append(f"scan flop {name} ({cell}) is on no chain")
        elif "SI" not in pins and re.match(r"(DFF|DHL|DLL|ASYNC)", cell):
            faults.append(f"register {name} is a {cell}, which cannot shift")
    return faults


# ============================================================================
# Testbench
# ============================================================================

def port_tieoffs(netlist):
    lines = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        if port in ("core_clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
            continue
        if direction == "input":
            lines.append(f"  logic [{width - 1}:0] {port} = '0;")
        else:
            lines.append(f"  wire [{width - 1}:0] {port};")
    return lines


def bench_head(netlist, chains, margin, seed):
    """Patterns, clock and the design in shift mode."""
    generator = random.Random(seed)
    count = len(chains)
    lengths = [len(chains[chain]["flops"]) for chain in range(count)]
    shifts = max(lengths) + margin
    patterns = [generator.getrandbits(shifts) for _ in range(count)]

    lines = [
        "// Scan shift testbench written for one netlist",
        "",
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int SHIFTS = {shifts};",
        f"  localparam int LONGEST = {max(lengths)};",
        "",
        "  // Bit k of a pattern is shifted in before edge k + 1",
        "  logic [SHIFTS-1:0] pattern [CHAINS];",
        "  int               length  [CHAINS];",
        "",
        "  task automatic load_patterns();",
    ]
    for chain in range(count):
        lines.append(f"    pattern[{chain}] = {shifts}'h{patterns[chain]:x};")
        lines.append(f"    length[{chain}] = {lengths[chain]};")
    lines += [
        "  endtask",
        "",
        "  logic              core_clk;",
        "  logic [CHAINS-1:0] scan_in;",
        "  logic [CHAINS-1:0] scan_out;",
        "  int                shift_count;",
        "  int                errors;",
        "  int                checks;",
        "",
        "  initial begin",
        "    core_clk = 1'b0;",
        "    forever begin",
        f"      #({SHIFT_PERIOD_NS / 2});",
        "      core_clk = ~core_clk;",
        "    end",
        "  end",
        "",
    ]
    lines += port_tieoffs(netlist)
    lines += [
        "",
        "  // Functional inputs are held at 0 and the reset is released",
        f"  {netlist.top} dut (",
        "    .core_clk  (core_clk),",
        "    .rst_n     (1'b1),",
        "    .scan_en   (1'b1),",
        "    .test_mode (1'b1),",
        "    .scan_in   (scan_in),",
        "    .scan_out  (scan_out),",
        "    .*",
        "  );",
        "",
    ]
    return lines, shifts, lengths


def write_bench(netlist, chains, margin, seed, output):
    """Self-checking shift of a random pattern through every chain."""
    lines, shifts, lengths = bench_head(netlist, chains, margin, seed)
    lines += [
        "  // Shift: compare what the last edge brought out, then drive the next bit",
        "  // before the coming edge. After edge m a chain of length L shows bit",
        "  // m - L, inverted once for every flop on the way.",
        "  initial begin",
        "    load_patterns();",
        "    errors = 0;",
        "    checks = 0;",
        "    for (shift_count = 0; shift_count <= SHIFTS; shift_count++) begin",
        "      if (shift_count > 0) begin",
        "        @(negedge core_clk);",
        "      end",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (shift_count >= length[chain]) begin",
        "          checks++;",
        "          if (scan_out[chain] !== (pattern[chain][shift_count - length[chain]] ^ length[chain][0])) begin",
        "            errors++;",
        "            if (errors <= 20) begin",
        "              $display(\"SCAN: scan_out[%0d] is %b after %0d shifts, expected %b\", chain,",
        "                       scan_out[chain], shift_count,",
        "                       pattern[chain][shift_count - length[chain]] ^ length[chain][0]);",
        "            end",
        "          end",
        "        end",
        "      end",
        "      if (shift_count >= LONGEST) begin",
        "        check_flops();",
        "      end",
        "      if (shift_count < SHIFTS) begin",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "          scan_in[chain] = pattern[chain][shift_count];",
        "        end",
        "      end",
        "    end",
        "    if (errors > 0) begin",
        "      $error(\"SCAN FAIL: %0d of %0d checks wrong\", errors, checks);",
        "    end else begin",
        f"      $display(\"SCAN PASS: %0d chains, {min(lengths)} to {max(lengths)} flops, %0d shifts, %0d checks\",",
        "               CHAINS, SHIFTS, checks);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "  // Once every chain is full, each flop holds its own bit of the pattern",
        "  // after every shift, so the flops stand in the listed order",
        "  task automatic check_flop(input logic seen, input int chain, input int place, input string name);",
        "    logic expected;",
        "    expected = pattern[chain][shift_count - place] ^ place[0];",
        "    checks++;",
        "    if (seen !== expected) begin",
        "      errors++;",
        "      if (errors <= 20) begin",
        "        $display(\"SCAN: %s holds %b after %0d shifts, expected %b\", name, seen, shift_count, expected);",
        "      end",
        "    end",
        "  endtask",
        "",
        "  task automatic check_flops();",
    ]
    for chain in sorted(chains):
        flops = chains[chain]["flops"]
        for place, flop in enumerate(flops, 1):
            label = f"chain {chain} place {place} {flop}".replace("\\", "\\\\").replace('"', '\\"')
            lines.append(f"    check_flop(dut.{verilog_name(flop)}.QN, {chain}, {place}, \"{label}\");")
    lines += [
        "  endtask",
        "",
        "  // Watchdog",
        "  initial begin",
        f"    #({(shifts + 10) * SHIFT_PERIOD_NS});",
        "    $error(\"SCAN FAIL: watchdog\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    output.write_text("\n".join(lines))
    return shifts


# ============================================================================
# Bad case
# ============================================================================

def write_swapped(netlist_path, chains, output):
    """Copy of the netlist with the scan inputs of two flops exchanged."""
    first = chains[min(chains)]["flops"]
    second = chains[max(chains)]["flops"]
    flops = [first[len(first) // 3], second[2 * len(second) // 3]]
    text = Path(netlist_path).read_text()
    nets = []
    spans = []
    for flop in flops:
        start = text.find(verilog_name(flop).rstrip() + " ")
        if start < 0:
            fail(f"{flop} is not in {netlist_path}")
        found = re.compile(r"\.SI\(\s*([^()]*?)\s*\)").search(text, start)
        nets.append(found.group(1))
        spans.append(found.span(1))
    for (begin, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
        text = text[:begin] + net + text[end:]
    Path(output).write_text(text)
    print(f"scan chains: scan inputs of {flops[0]} ({nets[0]}) and {flops[1]} ({nets[1]}) exchanged")


# ============================================================================
# Commands
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift testbench and cell aliases")
    commands = parser.add_subparsers(dest="command", required=True)

    aliases = commands.add_parser("aliases", help="cell aliases for a netlist")
    aliases.add_argument("--netlist", required=True)
    aliases.add_argument("--top", default="vpu")
    aliases.add_argument("--models", nargs="+", required=True, help="kit cell models")
    aliases.add_argument("--other", nargs="*", default=[], help="other modules given to the simulator")
    aliases.add_argument("--out", required=True)

    bench = commands.add_parser("bench", help="scan shift testbench and cell aliases")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--top", default="vpu")
    bench.add_argument("--chains", required=True, help="chain list of the layout")
    bench.add_argument("--models", nargs="+", required=True, help="kit cell models")
    bench.add_argument("--other", nargs="*", default=[], help="other modules given to the simulator")
    bench.add_argument("--margin", type=int, default=32, help="shifts beyond the longest chain")
    bench.add_argument("--seed", type=int, default=1)
    bench.add_argument("--out", required=True, help="folder of the testbench")

    swap = commands.add_parser("swap", help="netlist copy with two chain links exchanged")
    swap.add_argument("--netlist", required=True)
    swap.add_argument("--chains", required=True)
    swap.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "swap":
        write_swapped(arguments.netlist, read_chains(arguments.chains), arguments.out)
        return

    netlist = Netlist(arguments.netlist, arguments.top)
    other = []
    for path in arguments.other:
        other += list(read_models([path]))

    if arguments.command == "aliases":
        write_aliases(netlist, arguments.models, other, Path(arguments.out))
        return

    chains = read_chains(arguments.chains)
    faults = check_chains(chains, netlist)
    for fault in faults[:20]:
        print(f"scan chains: {fault}", file=sys.stderr)
    if faults:
        fail(f"{len(faults)} faults in the chain list against {arguments.netlist}")

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    write_aliases(netlist, arguments.models, other, folder / "cell_aliases.v")
    shifts = write_bench(netlist, chains, arguments.margin, arguments.seed, folder / "scan_shift_tb.sv")
    lengths = [len(entry["flops"]) for entry in chains.values()]
    print(f"scan chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all, {shifts} shifts")


if __name__ == "__main__":
    main()
