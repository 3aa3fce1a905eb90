#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py
# Random legal stimulus and expected outputs from the model
# ============================================================================
#
# Writes tests/cases/model_vectors.hex. The first line is a // comment. Every
# other line is one core_clk edge n, with whitespace-separated hex fields of at
# most 64 bits, so the file also loads with $readmemh into a 64-bit memory at
# FIELDS words per line. The inputs of line n are driven in the cycle before
# edge n and sampled at edge n. The outputs of line n are the values after
# edge n, to be compared before edge n+1. Lane, bank and port i of a vector
# port is a field of its own. Fields in order:
#
#   0  rst_n             1  test_mode         2  scan_en
#   3  lk_valid          4..7   lk_pc[0..3]   8..11  lk_ghist[0..3]
#   12..15 lk_ptag[0..3] 16..19 lk_rob[0..3]
#   20 vl_valid          21..23 vl_rob[0..2]  24..26 vl_value[0..2]
#   27 vl_squash_valid   28 vl_squash_rob     29 vl_retire_valid  30 vl_retire_rob
#   31 s_axi_awvalid     32 s_axi_awaddr      33 s_axi_wvalid     34 s_axi_wdata
#   35 s_axi_wstrb       36 s_axi_bready      37 s_axi_arvalid    38 s_axi_araddr
#   39 s_axi_rready
#   40 lk_ready          41 axi_phase         42 ew_valid
#   43..46 ew_ptag[0..3] 47..50 ew_value[0..3]
#   51 fl_valid          52 fl_rob
#   53 s_axi_awready     54 s_axi_wready      55 s_axi_bvalid     56 s_axi_bresp
#   57 s_axi_arready     58 s_axi_rvalid      59 s_axi_rdata      60 s_axi_rresp
#   61 defined mask: bit k set when output field 40+k is defined on this line
#
# scan_in is driven 0 and scan_out is not compared.

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vpu_model import (LANES, PORTS, BANKS, ROB_MASK, MASK_64, VpuModel,  # noqa: E402
                       younger_or_equal)

QUEUE_DEPTH = 24
CYCLES = 4000
SEED = 20240611
OUTPUT_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases",
                           "model_vectors.hex")

IN_FLIGHT_LIMIT = 160
MID_RESET_EDGE = 2700
SHORT_RESET_EDGE = 3500
MINIMUM_RESET = 8

INPUT_FIELDS = [
    ("rst_n", 1), ("test_mode", 1), ("scan_en", 1), ("lk_valid", 4),
    ("lk_pc", 46, LANES), ("lk_ghist", 16, LANES), ("lk_ptag", 8, LANES), ("lk_rob", 9, LANES),
    ("vl_valid", 3), ("vl_rob", 9, PORTS), ("vl_value", 64, PORTS),
    ("vl_squash_valid", 1), ("vl_squash_rob", 9), ("vl_retire_valid", 1), ("vl_retire_rob", 9),
    ("s_axi_awvalid", 1), ("s_axi_awaddr", 8), ("s_axi_wvalid", 1), ("s_axi_wdata", 32),
    ("s_axi_wstrb", 4), ("s_axi_bready", 1), ("s_axi_arvalid", 1), ("s_axi_araddr", 8),
    ("s_axi_rready", 1),
]
OUTPUT_FIELDS = [
    ("lk_ready", 1), ("axi_phase", 1), ("ew_valid", 4), ("ew_ptag", 8, BANKS), ("ew_value", 64, BANKS),
    ("fl_valid", 1), ("fl_rob", 9),
    ("s_axi_awready", 1), ("s_axi_wready", 1), ("s_axi_bvalid", 1), ("s_axi_bresp", 2),
    ("s_axi_arready", 1), ("s_axi_rvalid", 1), ("s_axi_rdata", 32), ("s_axi_rresp", 2),
]


# ----------------------------------------------------------------------------
# Program: loops of static instructions with known value patterns
# ----------------------------------------------------------------------------

class StaticInstruction:

    def __init__(self, rng, pc, kind):
        self.pc = pc
        self.kind = kind
        self.base = rng.getrandbits(64)
        self.stride = rng.choice([1, 4, 8, -8, 64, 0x1000, -3, 0x7FFF_FFFF, -0x8000_0000])
        self.histories = [rng.getrandbits(16) for _ in range(2)]
        self.values = [rng.getrandbits(64) for _ in range(2)]
        self.count = 0
        self.rng = rng

    def next_instance(self):
        count = self.count
        self.count += 1
        history = self.histories[count % 2]
        if self.kind == "stride":
            value = self.base + count * self.stride
        elif self.kind == "phased":
            phase = count // 24
            value = self.base + count * (self.stride + phase)
        elif self.kind == "constant":
            value = self.base
        elif self.kind == "context":
            value = self.values[count % 2]
        else:
            value = self.rng.getrandbits(64)
        return history, value & MASK_64


def make_program(rng):
    kinds = ["stride", "stride", "phased", "constant", "constant", "context", "context", "random"]
    loops = []
    shared_rows = [rng.getrandbits(7) for _ in range(3)]
    for _ in range(4):
        body = []
        size = rng.randint(5, 14)
        for _ in range(size):
            pc = rng.getrandbits(46)
            if rng.random() < 0.25:
                # Same row as another loop, other tag
                row = rng.choice(shared_rows)
                pc = (pc & ~(0x7F << 2)) | (row << 2)
            body.append(StaticInstruction(rng, pc, rng.choice(kinds)))
        loops.append(body)

    # Every instruction in bank 0, for write-buffer overflow
    hot = []
    for _ in range(6):
        pc = rng.getrandbits(46) & ~0x3
        hot.append(StaticInstruction(rng, pc, rng.choice(["stride", "constant", "context"])))
    loops.append(hot)
    return loops


# ----------------------------------------------------------------------------
# Core side: rename, writeback, squash and retirement duties
# ----------------------------------------------------------------------------

class Instruction:

    def __init__(self, rob, ptag, pc, history, value, accept_edge, writeback_edge, skip):
        self.rob = rob
        self.ptag = ptag
        self.pc = pc
        self.history = history
        self.value = value
        self.accept_edge = accept_edge
        self.writeback_edge = writeback_edge
        self.skip = skip
        self.early_write = False
        self.validated_edge = None


class Core:

    def __init__(self, rng, loops):
        self.rng = rng
        self.loops = loops
        self.reset()

    def reset(self):
        self.in_flight = []
        self.next_rob = self.rng.getrandbits(9)
        self.free_tags = {tag: 0 for tag in range(256)}
        self.pending_squash = None
        self.lookup_stall_until = 0
        self.loop = self.rng.randrange(len(self.loops) - 1)
        self.position = 0

    def by_tag(self, ptag):
        for instruction in self.in_flight:
            if instruction.ptag == ptag:
                return instruction
        return None

    def by_rob(self, rob):
        for instruction in self.in_flight:
            if instruction.rob == rob:
                return instruction
        return None

    # Observe outputs registered at edge
    def observe(self, edge, outputs):
        for bank in range(BANKS):
            if (outputs["ew_valid"] or 0) & (1 << bank):
                instruction = self.by_tag(outputs["ew_ptag"][bank])
                if instruction is not None and edge == instruction.accept_edge + 3:
                    instruction.early_write = True
        if outputs["fl_valid"]:
            rob = outputs["fl_rob"]
            instruction = self.by_rob(rob)
            if instruction is None:
                return
            start = (rob + 1) & ROB_MASK
            squash_edge = edge + 2 + self.rng.randint(0, 2)
            if self.pending_squash is None:
                self.pending_squash = [start, squash_edge]
            elif not younger_or_equal(rob, self.pending_squash[0]):
                self.pending_squash = [start, max(squash_edge, self.pending_squash[1])]

    def squash(self, edge, inputs):
        if self.pending_squash is None or edge < self.pending_squash[1]:
            return
        start = self.pending_squash[0]
        self.pending_squash = None
        kept = []
        for instruction in self.in_flight:
            if younger_or_equal(instruction.rob, start):
                self.free_tags[instruction.ptag] = edge + 2
            else:
                kept.append(instruction)
        self.in_flight = kept
        self.next_rob = start
        self.lookup_stall_until = edge + 2
        inputs["vl_squash_valid"] = 1
        inputs["vl_squash_rob"] = start

    def writebacks(self, edge, inputs, load):
        if load.get("burst") and edge % 10 >= 4:
            return
        ready = [instruction for instruction in self.in_flight
                 if instruction.validated_edge is None and edge >= instruction.writeback_edge]
        chosen = []
        for instruction in ready:
            if instruction.skip and not instruction.early_write:
                instruction.validated_edge = edge
                continue
            if len(chosen) < PORTS and self.rng.random() < 0.9:
                chosen.append(instruction)
        ports = list(range(PORTS))
        self.rng.shuffle(ports)
        valid = 0
        robs = [0] * PORTS
        values = [0] * PORTS
        for port, instruction in zip(ports, chosen):
            valid |= 1 << port
            robs[port] = instruction.rob
            values[port] = instruction.value
            instruction.validated_edge = edge
        inputs["vl_valid"] = valid
        inputs["vl_rob"] = robs
        inputs["vl_value"] = values

    def retire(self, edge, inputs):
        if self.rng.random() < 0.25:
            return
        retired = 0
        while self.in_flight and retired < 8:
            oldest = self.in_flight[0]
            if oldest.validated_edge is None or edge < oldest.validated_edge + 4:
                break
            if self.pending_squash is not None and younger_or_equal(oldest.rob,
                                                                    self.pending_squash[0]):
                break
            self.free_tags[oldest.ptag] = edge + 1
            self.in_flight.pop(0)
            retired += 1
        inputs["vl_retire_valid"] = 1
        inputs["vl_retire_rob"] = self.in_flight[0].rob if self.in_flight else self.next_rob

    def lookups(self, edge, inputs, ready, load):
        if not ready:
            # Lanes offered while lk_ready is low are not accepted
            inputs["lk_valid"] = self.rng.getrandbits(4)
            inputs["lk_pc"] = [self.rng.getrandbits(46) for _ in range(LANES)]
            return
        if edge < self.lookup_stall_until or self.pending_squash is not None \
                and self.rng.random() < 0.5:
            return
        count = self.rng.choice(load["lanes"])
        count = min(count, IN_FLIGHT_LIMIT - len(self.in_flight))
        tags = [tag for tag, free_edge in self.free_tags.items() if free_edge <= edge]
        count = min(count, len(tags))
        if count <= 0:
            return
        lanes = sorted(self.rng.sample(range(LANES), count))
        chosen_tags = self.rng.sample(tags, count)
        valid = 0
        fields = {name: [0] * LANES for name in ("lk_pc", "lk_ghist", "lk_ptag", "lk_rob")}
        for lane, ptag in zip(lanes, chosen_tags):
            body = self.loops[-1] if load.get("hot") else self.loops[self.loop]
            static = body[self.position % len(body)]
            self.position += 1
            if self.position >= len(body):
                self.position = 0
                if self.rng.random() < 0.05:
                    self.loop = self.rng.randrange(len(self.loops) - 1)
            history, value = static.next_instance()
            delay = 5 + min(int(self.rng.expovariate(1.0 / load["delay"])), 120)
            skip = self.rng.random() < 0.15
            instruction = Instruction(self.next_rob, ptag, static.pc, history, value, edge,
                                      edge + delay, skip)
            self.next_rob = (self.next_rob + 1) & ROB_MASK
            del self.free_tags[ptag]
            self.in_flight.append(instruction)
            valid |= 1 << lane
            fields["lk_pc"][lane] = static.pc
            fields["lk_ghist"][lane] = history
            fields["lk_ptag"][lane] = ptag
            fields["lk_rob"][lane] = instruction.rob
        inputs["lk_valid"] = valid
        inputs.update(fields)


# ----------------------------------------------------------------------------
# AXI master, aligned to axi_phase
# ----------------------------------------------------------------------------

REGISTER_ADDRESSES = [0x00, 0x04, 0x08, 0x10, 0x14, 0x18, 0x1C, 0x20, 0x24, 0x28]
UNMAPPED_ADDRESSES = [0x0C, 0x2C, 0x30, 0x80, 0xFC, 0x01, 0x06, 0x13, 0x2B]


class AxiMaster:

    def __init__(self, rng):
        self.rng = rng
        self.reset()

    def reset(self):
        self.write = None
        self.read = None
        self.signals = {"s_axi_awvalid": 0, "s_axi_awaddr": 0, "s_axi_wvalid": 0, "s_axi_wdata": 0,
                        "s_axi_wstrb": 0, "s_axi_bready": 0, "s_axi_arvalid": 0, "s_axi_araddr": 0,
                        "s_axi_rready": 0}
        self.write_queue = []
        self.read_queue = []

    def queue_write(self, address, data, strobe=0xF):
        self.write_queue.append((address, data, strobe))

    def queue_read(self, address):
        self.read_queue.append(address)

    # Called after an axi_clk edge: slave outputs are those before that edge
    def axi_edge(self, before, prompt=False):
        signals = self.signals
        rng = self.rng

        # Handshakes of this edge
        if self.write is not None:
            if signals["s_axi_awvalid"] and before["s_axi_awready"]:
                self.write["address_done"] = True
            if signals["s_axi_wvalid"] and before["s_axi_wready"]:
                self.write["data_done"] = True
            if signals["s_axi_bready"] and before["s_axi_bvalid"]:
                self.write = None
        if self.read is not None:
            if signals["s_axi_arvalid"] and before["s_axi_arready"]:
                self.read["address_done"] = True
            if signals["s_axi_rready"] and before["s_axi_rvalid"]:
                self.read = None

        # New transfers
        if self.write is None and self.write_queue and (prompt or rng.random() < 0.6):
            address, data, strobe = self.write_queue.pop(0)
            self.write = {"address": address, "data": data, "strobe": strobe,
                          "address_wait": 0 if prompt else rng.choice([0, 0, 0, 1, 2]),
                          "data_wait": 0 if prompt else rng.choice([0, 0, 0, 1, 2]),
                          "address_done": False, "data_done": False}
        if self.read is None and self.read_queue and (prompt or rng.random() < 0.7):
            self.read = {"address": self.read_queue.pop(0),
                         "address_wait": 0 if prompt else rng.choice([0, 0, 1]),
                         "address_done": False}

        # Drive the next axi cycle
        write = self.write
        signals["s_axi_awvalid"] = 0
        signals["s_axi_wvalid"] = 0
        if write is not None:
            if not write["address_done"]:
                if write["address_wait"] > 0:
                    write["address_wait"] -= 1
                else:
                    signals["s_axi_awvalid"] = 1
                    signals["s_axi_awaddr"] = write["address"]
            if not write["data_done"]:
                if write["data_wait"] > 0:
                    write["data_wait"] -= 1
                else:
                    signals["s_axi_wvalid"] = 1
                    signals["s_axi_wdata"] = write["data"]
                    signals["s_axi_wstrb"] = write["strobe"]
        signals["s_axi_bready"] = int(rng.random() < 0.6)

        read = self.read
        signals["s_axi_arvalid"] = 0
        if read is not None and not read["address_done"]:
            if read["address_wait"] > 0:
                read["address_wait"] -= 1
            else:
                signals["s_axi_arvalid"] = 1
                signals["s_axi_araddr"] = read["address"]
        signals["s_axi_rready"] = int(rng.random() < 0.6)

    def idle(self):
        return self.write is None and self.read is None and not self.write_queue \
            and not self.read_queue


# Configuration changes, by edge: (address, data, strobe)
CONFIGURATION = {
    300: (0x04, 0x00000101, 0xF),
    900: (0x00, 0x0000000E, 0xF),
    1000: (0x00, 0xFFFFFFFF, 0xF),
    1300: (0x00, 0x0000000B, 0xF),
    1360: (0x00, 0x00000003, 0xF),
    1420: (0x00, 0x0000000B, 0xF),
    1450: (0x00, 0x0000000F, 0xF),
    1700: (0x00, 0x00000007, 0xF),
    1850: (0x00, 0x0000000F, 0xF),
    2000: (0x00, 0x0000000D, 0xF),
    2100: (0x00, 0x0000000F, 0xF),
    2200: (0x00, 0x00000003, 0xF),
    2260: (0x00, 0x0000000F, 0xF),
    2400: (0x04, 0x12345600, 0x1),
    2500: (0x04, 0x00000202, 0xF),
    3300: (0x04, 0xFFFF0101, 0x3),
    3600: (0x04, 0x00000707, 0x2),
    3800: (0x04, 0x00000303, 0xF),
}


def plan_register_traffic(rng, master, model):
    choice = rng.random()
    if choice < 0.40:
        master.queue_read(rng.choice(REGISTER_ADDRESSES))
    elif choice < 0.50:
        master.queue_read(rng.choice(UNMAPPED_ADDRESSES))
    elif choice < 0.70:
        # Counter write, usually against a running increment
        address = rng.choice(REGISTER_ADDRESSES[3:])
        master.queue_write(address, rng.getrandbits(32), rng.choice([0xF, 0xF, 0x1, 0x6, 0x8]))
        master.queue_read(address)
    elif choice < 0.76:
        master.queue_write(0x08, rng.getrandbits(32))
    elif choice < 0.82:
        master.queue_write(rng.choice(UNMAPPED_ADDRESSES), rng.getrandbits(32))
    else:
        # Read and write meeting on one register
        address = rng.choice([0x00, 0x04, 0x10, 0x14, 0x18, 0x24])
        if address == 0x00:
            data = model.csr.ctrl
        elif address == 0x04:
            data = model.csr.thresh
        else:
            data = rng.getrandbits(32)
        master.queue_write(address, data)
        master.queue_read(address)


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

LOADS = [
    {"lanes": [2, 3, 4], "delay": 8},
    {"lanes": [0, 1, 2, 3, 4], "delay": 4},
    {"lanes": [4, 4, 4, 4], "delay": 60},
    {"lanes": [0, 0, 1, 2], "delay": 3},
    {"lanes": [2, 3, 4], "delay": 15},
    {"lanes": [1, 1, 2], "delay": 5, "hot": True, "burst": True},
]


def load_of(edge):
    return LOADS[(edge // 250) % len(LOADS)]


def field_values(fields, record):
    values = []
    for spec in fields:
        name, width = spec[0], spec[1]
        if len(spec) == 3:
            values.extend((record[name][index], width) for index in range(spec[2]))
        else:
            values.append((record[name], width))
    return values


def hex_field(value, width):
    digits = (width + 3) // 4
    return format(value & ((1 << width) - 1), "0{}x".format(digits))


def format_line(inputs, outputs):
    words = [hex_field(value, width) for value, width in field_values(INPUT_FIELDS, inputs)]
    mask = 0
    for index, (value, width) in enumerate(field_values(OUTPUT_FIELDS, outputs)):
        if value is None:
            words.append(hex_field(0, width))
        else:
            words.append(hex_field(value, width))
            mask |= 1 << index
    words.append(hex_field(mask, 21))
    return " ".join(words)


def run(cycles=CYCLES, seed=SEED, queue_depth=QUEUE_DEPTH):
    rng = random.Random(seed)
    model = VpuModel(queue_depth=queue_depth)
    core = Core(rng, make_program(rng))
    master = AxiMaster(rng)
    lines = []
    previous = model.outputs()
    was_ready = False
    short_reset_due = True
    reset_until = rng.randint(9, 12)
    statistics = {"ew": 0, "flush": 0, "squash": 0, "retire": 0, "queue_full_cycles": 0,
                  "writebacks": 0, "axi_reads": 0, "axi_writes": 0}

    for edge in range(cycles):
        if edge == MID_RESET_EDGE:
            reset_until = edge + rng.randint(MINIMUM_RESET, MINIMUM_RESET + 3)

        # Minimum length, started where phase_q is low before the third low edge, so A is the fourth
        if edge >= SHORT_RESET_EDGE and short_reset_due and previous["axi_phase"] == 0:
            reset_until = edge + MINIMUM_RESET
            short_reset_due = False
        in_reset = edge < reset_until
        inputs = {"rst_n": 0 if in_reset else 1, "test_mode": 0, "scan_en": 0}

        # Traffic runs on until the block enters reset at edge A, and the core and the
        # AXI master are reset with it
        ready = bool(previous["lk_ready"])
        if was_ready and not ready:
            core.reset()
            master.reset()
        was_ready = ready
        running = ready or not in_reset

        # From the rise of rst_n to R, a write and a read wait for the first handshake at R+1
        prompt = not ready and not in_reset
        if prompt and master.idle():
            master.queue_write(0x24, rng.getrandbits(32))
            master.queue_read(0x10)
        if edge in CONFIGURATION:
            master.queue_write(*CONFIGURATION[edge])
            master.queue_read(CONFIGURATION[edge][0])

        # Core side
        if not running:
            # Junk lanes while lk_ready is low are never accepted
            inputs["lk_valid"] = rng.getrandbits(4)
            inputs["lk_pc"] = [rng.getrandbits(46) for _ in range(LANES)]
            inputs["lk_rob"] = [rng.getrandbits(9) for _ in range(LANES)]
            inputs["vl_valid"] = rng.getrandbits(3)
            inputs["vl_rob"] = [rng.getrandbits(9) for _ in range(PORTS)]
        else:
            core.squash(edge, inputs)
            core.writebacks(edge, inputs, load_of(edge))
            core.retire(edge, inputs)
            core.lookups(edge, inputs, ready, load_of(edge))

        # AXI side, changed only just after an axi_clk edge
        inputs.update(master.signals)

        outputs = model.step(inputs)
        lines.append(format_line({**model_inputs_default(), **inputs}, outputs))

        if running:
            core.observe(edge, outputs)
        if previous["axi_phase"] and running:
            before = {name: previous[name] or 0 for name in
                      ("s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                       "s_axi_rvalid")}
            master.axi_edge(before, prompt)
            if master.idle() and rng.random() < 0.08:
                plan_register_traffic(rng, master, model)
            if edge < 200 and master.idle():
                master.queue_read(0x08)
        previous = outputs

        statistics["ew"] += bin(outputs["ew_valid"] or 0).count("1")
        statistics["flush"] += outputs["fl_valid"] or 0
        statistics["squash"] += inputs.get("vl_squash_valid", 0)
        statistics["retire"] += inputs.get("vl_retire_valid", 0)
        statistics["writebacks"] += bin(inputs.get("vl_valid", 0)).count("1") if not in_reset else 0
        statistics["axi_reads"] += int(bool(outputs["s_axi_rvalid"]) and bool(inputs["s_axi_rready"])
                                       and bool(outputs["axi_phase"]))
        statistics["axi_writes"] += int(bool(outputs["s_axi_bvalid"]) and bool(inputs["s_axi_bready"])
                                        and bool(outputs["axi_phase"]))
        if model.core_known and all(entry is not None for entry in model.queue):
            statistics["queue_full_cycles"] += 1
    return lines, model, statistics


def model_inputs_default():
    from vpu_model import INPUT_DEFAULTS
    return {name: (list(value) if isinstance(value, list) else value)
            for name, value in INPUT_DEFAULTS.items()}


def main():
    lines, model, statistics = run()
    header = ("// generated by model/gen_vectors.py with QUEUE_DEPTH={}, do not edit; "
              "column order is documented in that script".format(QUEUE_DEPTH))
    path = os.path.normpath(OUTPUT_FILE)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for line in lines:
            handle.write(line + "\n")
    print("wrote {} lines to {}".format(len(lines), path))
    print("counters at end: {}".format(model.csr.counters))
    print("activity: {}".format(statistics))


if __name__ == "__main__":
    main()
