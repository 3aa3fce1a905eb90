# ============================================================================
# test_vpu_model.py
# Directed checks of the reference model
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pytest  # noqa: E402

import gen_vectors  # noqa: E402
from vpu_model import (PROVIDER_CONTEXT, PROVIDER_NONE, PROVIDER_STRIDE,  # noqa: E402
                       VpuModel, context_tag_of, stride_word, context_word)

DEPTH = gen_vectors.QUEUE_DEPTH
VECTOR_FILE = os.path.normpath(gen_vectors.OUTPUT_FILE)


# ----------------------------------------------------------------------------
# Bench helpers
# ----------------------------------------------------------------------------

def make_pc(bank, row, tag):
    return bank | (row << 2) | (tag << 9)


class Bench:

    def __init__(self, depth=DEPTH):
        self.model = VpuModel(queue_depth=depth)
        self.edge = -1
        self.out = None
        self.release = None

    def step(self, lanes=(), writebacks=(), squash=None, retire=None, **signals):
        inputs = {"rst_n": 1}
        inputs.update(signals)
        if lanes:
            inputs["lk_valid"] = 0
            for name in ("lk_pc", "lk_ghist", "lk_ptag", "lk_rob"):
                inputs[name] = [0] * 4
            for lane, pc, ghist, ptag, rob in lanes:
                inputs["lk_valid"] |= 1 << lane
                inputs["lk_pc"][lane] = pc
                inputs["lk_ghist"][lane] = ghist
                inputs["lk_ptag"][lane] = ptag
                inputs["lk_rob"][lane] = rob
        if writebacks:
            inputs["vl_valid"] = 0
            inputs["vl_rob"] = [0] * 3
            inputs["vl_value"] = [0] * 3
            for port, rob, value in writebacks:
                inputs["vl_valid"] |= 1 << port
                inputs["vl_rob"][port] = rob
                inputs["vl_value"][port] = value
        if squash is not None:
            inputs["vl_squash_valid"] = 1
            inputs["vl_squash_rob"] = squash
        if retire is not None:
            inputs["vl_retire_valid"] = 1
            inputs["vl_retire_rob"] = retire
        self.edge += 1
        self.out = self.model.step(inputs)
        return self.out

    def idle(self, count):
        for _ in range(count):
            self.step()

    def reset(self, length=8):
        for _ in range(length):
            self.step(rst_n=0)
        for _ in range(3):
            self.step()
        self.release = self.edge

    def reset_and_walk(self):
        self.reset()
        while not self.model.walk_done:
            self.step()

    def entries(self):
        return [entry for entry in self.model.queue if entry is not None]

    def entry_of(self, rob):
        matches = [entry for entry in self.entries() if entry.rob == rob]
        return matches[0] if matches else None

    def set_row(self, bank, row, last=0, context=0, stride=0, pc_tag=0, stride_confidence=0,
                context_tag=0, context_confidence=0):
        self.model.last_macro[bank][row] = last
        self.model.context_macro[bank][row] = context
        self.model.meta_macro[bank][row] = stride_word(stride, pc_tag, stride_confidence) | \
            context_word(context_tag, context_confidence)


# ----------------------------------------------------------------------------
# Reset, walk and lk_ready
# ----------------------------------------------------------------------------

def test_reset_and_walk_timing():
    bench = Bench()
    bench.step(rst_n=0)
    assert bench.out["lk_ready"] is None
    for _ in range(7):
        bench.step(rst_n=0)
    bench.step()
    bench.step()
    assert bench.out["lk_ready"] == 0
    assert bench.out["axi_phase"] == 1

    # Lanes offered at R, while lk_ready is low, are not taken
    bench.step(lanes=[(0, make_pc(0, 1, 5), 0, 1, 10)])
    release = bench.edge
    assert bench.out["lk_ready"] == 1
    assert bench.out["axi_phase"] == 1
    assert bench.model.counts["lookups"] == 0

    # First acceptance at R+1
    bench.step(lanes=[(0, make_pc(0, 1, 5), 0, 1, 11), (1, make_pc(1, 1, 5), 0, 2, 12)])
    assert bench.model.counts["lookups"] == 2
    assert bench.out["axi_phase"] == 0

    while bench.edge < release + 127:
        bench.step()
    assert not bench.model.walk_done
    bench.step(lanes=[(0, make_pc(0, 1, 5), 0, 1, 20)])
    assert bench.edge == release + 128
    assert bench.model.walk_done
    assert all(word == 0 for macro in bench.model.meta_macro for word in macro)
    bench.idle(3)
    assert bench.entry_of(20) is not None


ROW = 6
PREDICTED = 101
READIES = ("s_axi_awready", "s_axi_wready", "s_axi_arready")
VALIDS = ("ew_valid", "fl_valid", "s_axi_bvalid", "s_axi_rvalid")


def traffic_step(bench, index, rst_n):
    lanes = [(lane, make_pc(lane, ROW, 3), 0, lane, (4 * index + lane) & 0x1FF)
             for lane in range(4)]
    writebacks = ()
    retire = None
    if index >= 6:
        base = 4 * (index - 6)
        writebacks = [(0, base & 0x1FF, 0), (1, (base + 1) & 0x1FF, PREDICTED),
                      (2, (base + 2) & 0x1FF, PREDICTED)]
    if index >= 10:
        retire = (4 * (index - 10)) & 0x1FF
    out = bench.step(lanes=lanes, writebacks=writebacks, retire=retire, rst_n=rst_n)
    state = {"ew_register": sum(bench.model.ew_valid), "fl_register": bench.model.fl_valid,
             "ctrl": bench.model.csr.ctrl, "stage0": sum(1 for lookup in bench.model.stage0
                                                         if lookup is not None)}
    return bench.edge, dict(out), state


def reset_in_traffic(delay, length):
    bench = Bench()
    bench.reset_and_walk()

    # Rows that predict on every lookup, and no training to change them
    bench.model.csr.ctrl = 0xD
    for bank in range(4):
        bench.set_row(bank, ROW, last=PREDICTED - 1, stride=1, pc_tag=3, stride_confidence=7)

    # A write and a read left waiting for their responses
    while not bench.out["axi_phase"]:
        bench.step()
    bench.step(s_axi_awvalid=1, s_axi_awaddr=0x24, s_axi_wvalid=1, s_axi_wdata=5,
               s_axi_wstrb=0xF, s_axi_arvalid=1, s_axi_araddr=0x00)

    records = {}
    index = 0
    for _ in range(14 + delay):
        edge, out, state = traffic_step(bench, index, 1)
        records[edge] = (out, state)
        index += 1
    fall = bench.edge + 1
    for _ in range(length):
        edge, out, state = traffic_step(bench, index, 0)
        records[edge] = (out, state)
        index += 1
    for _ in range(6):
        edge, out, state = traffic_step(bench, index, 1)
        records[edge] = (out, state)
        index += 1
    return fall, records


@pytest.mark.parametrize("length", [8, 9, 12])
def test_reset_edges_in_traffic(length):
    seen_fourth = set()
    for delay in (0, 1):
        fall, records = reset_in_traffic(delay, length)

        # A is the third low edge, or the fourth when phase_q was low before the third
        third = fall + 2
        phase_before_third = records[third - 1][0]["axi_phase"]
        assert phase_before_third in (0, 1)
        start = third if phase_before_third else third + 1
        seen_fourth.add(start == third + 1)
        release = fall + length + 2

        before, state_before = records[start - 1]
        assert before["lk_ready"] == 1
        assert before["ew_valid"] == 0xF
        assert before["fl_valid"] == 1
        assert before["s_axi_bvalid"] == 1 and before["s_axi_rvalid"] == 1
        assert all(before[name] == 0 for name in READIES)
        assert before["axi_phase"] == 1

        # Registers load at A, the gates hold every output low
        out, state = records[start]
        assert state["ew_register"] > 0 and state["fl_register"] == 1
        assert state["stage0"] == 4
        assert state["ctrl"] == 0xD
        out, state = records[start + 1]
        assert state["ctrl"] == 0xF
        assert state["stage0"] == 0

        for edge in range(start, release):
            out = records[edge][0]
            assert out["lk_ready"] == 0, edge
            assert out["axi_phase"] == 1, edge
            assert all(out[name] == 0 for name in READIES + VALIDS), edge
        for edge in range(fall, start):
            assert records[edge][0]["lk_ready"] == 1, edge

        # Idle after R, the waiting transfers abandoned
        out = records[release][0]
        assert out["lk_ready"] == 1
        assert all(out[name] == 1 for name in READIES)
        assert all(out[name] == 0 for name in VALIDS)
        assert out["axi_phase"] == 1
        assert records[release + 1][0]["axi_phase"] == 0
    assert seen_fourth == {False, True}


def test_first_access_after_reset():
    bench = Bench()
    bench.step(rst_n=0)
    for _ in range(9):
        bench.step(rst_n=0)
    bench.step()
    bench.step()
    assert bench.out["lk_ready"] == 0
    read = {"s_axi_arvalid": 1, "s_axi_araddr": 0x10, "s_axi_awvalid": 1, "s_axi_awaddr": 0x00,
            "s_axi_wvalid": 1, "s_axi_wdata": 0x5, "s_axi_wstrb": 0xF}
    lanes = [(0, make_pc(0, 1, 1), 0, 1, 1), (2, make_pc(1, 1, 1), 0, 2, 2),
             (3, make_pc(2, 1, 1), 0, 3, 3)]

    # Edge R: nothing is taken
    bench.step(lanes=lanes, **read)
    release = bench.edge
    assert bench.out["s_axi_arready"] == 1 and bench.out["s_axi_awready"] == 1
    assert bench.model.counts["lookups"] == 0

    # Edge R+1: lookups accepted, address and data handshakes
    bench.step(lanes=lanes, **read)
    assert bench.model.counts["lookups"] == 3
    assert bench.out["s_axi_arready"] == 0 and bench.out["s_axi_awready"] == 0
    bench.step(s_axi_rready=1, s_axi_bready=1)
    out = bench.step(s_axi_rready=1, s_axi_bready=1)
    assert bench.edge == release + 3
    assert out["s_axi_rvalid"] == 1 and out["s_axi_rdata"] == 3 and out["s_axi_rresp"] == 0
    assert out["s_axi_bvalid"] == 1 and out["s_axi_bresp"] == 0
    assert bench.model.csr.ctrl == 0x5


def test_test_mode_reset_follows_rst_n():
    bench = Bench()
    bench.reset_and_walk()
    bench.model.csr.ctrl = 0x3
    bench.step(test_mode=1)
    assert bench.out["lk_ready"] == 1
    bench.step(test_mode=1, rst_n=0)
    assert bench.out["lk_ready"] == 0
    assert bench.model.csr.ctrl == 0xF
    assert not bench.model.walk_done
    bench.step(test_mode=1, lanes=[(0, make_pc(0, 1, 1), 0, 1, 1)])
    assert bench.out["lk_ready"] == 1
    assert bench.model.counts["lookups"] == 1


def test_lookup_before_walk_end_is_ineligible():
    bench = Bench()
    bench.reset()
    while bench.edge < bench.release + 126:
        bench.step()
    bench.step(lanes=[(0, make_pc(0, 1, 5), 0, 1, 30)])
    assert bench.edge == bench.release + 127
    bench.idle(4)
    assert bench.entries() == []
    assert bench.model.csr.counters["lookups"] == 1


# ----------------------------------------------------------------------------
# Function rules 1 to 9
# ----------------------------------------------------------------------------

def test_rule1_lowest_lane_gets_bank():
    bench = Bench()
    bench.reset_and_walk()
    bench.step(lanes=[(1, make_pc(2, 3, 9), 0, 11, 40), (3, make_pc(2, 4, 9), 0, 13, 41),
                      (2, make_pc(1, 3, 9), 0, 12, 42)])
    accept = bench.edge
    bench.idle(3)
    assert {entry.rob for entry in bench.entries()} == {40, 42}
    assert bench.entry_of(40).bank == 2
    bench.step()
    assert bench.edge == accept + 4
    assert bench.model.csr.counters["bank_conflicts"] == 1
    assert bench.model.csr.counters["lookups"] == 3


def test_rule2_provider_select():
    bench = Bench()
    bench.reset_and_walk()
    ghist = 0x1234
    pc = make_pc(1, 7, 0x155)
    context_tag = context_tag_of(0x155, ghist)
    bench.set_row(1, 7, last=100, context=777, stride=0xFFFFFFFE, pc_tag=0x155,
                  stride_confidence=3, context_tag=context_tag, context_confidence=3)

    # Context first, then stride, then none
    expected = [(0xF, PROVIDER_CONTEXT, 777), (0x7, PROVIDER_STRIDE, 98),
                (0x3, PROVIDER_NONE, None), (0xE, PROVIDER_CONTEXT, None)]
    for index, (ctrl, provider, value) in enumerate(expected):
        bench.model.csr.ctrl = ctrl
        bench.step(lanes=[(0, pc, ghist, 50 + index, 60 + index)])
        bench.step()
        bench.step()
        out = bench.step()
        entry = bench.entry_of(60 + index)
        assert entry.provider == provider
        assert entry.stride_candidate == 98
        assert entry.context_candidate == 777
        if value is None:
            assert out["ew_valid"] == 0
        else:
            assert out["ew_valid"] == 0b0010
            assert out["ew_ptag"][1] == 50 + index
            assert out["ew_value"][1] == value

    # Below threshold gives no provider
    bench.model.csr.ctrl = 0xF
    bench.model.csr.thresh = 0x0404
    bench.step(lanes=[(0, pc, ghist, 70, 80)])
    bench.idle(2)
    assert bench.step()["ew_valid"] == 0
    assert bench.entry_of(80).provider == PROVIDER_NONE


def test_rule3_full_queue_drops_in_bank_order():
    bench = Bench()
    bench.reset_and_walk()
    rob = 0
    while rob + 4 <= DEPTH - 1:
        bench.step(lanes=[(bank, make_pc(bank, rob % 128, 1), 0, rob + bank, rob + bank)
                          for bank in range(4)])
        rob += 4
    while rob < DEPTH - 1:
        bench.step(lanes=[(0, make_pc(0, 5, 1), 0, rob, rob)])
        rob += 1
    bench.idle(3)
    assert len(bench.entries()) == DEPTH - 1
    queue_full = bench.model.csr.counters["queue_full"]
    bench.step(lanes=[(0, make_pc(3, 1, 1), 0, 200, 200), (1, make_pc(1, 1, 1), 0, 201, 201)])
    bench.idle(3)
    assert bench.out["lk_ready"] == 1
    assert bench.entry_of(201) is not None
    assert bench.entry_of(200) is None
    bench.step()
    assert bench.model.csr.counters["queue_full"] == queue_full + 1


def test_rule4_queue_entry_fields():
    bench = Bench()
    bench.reset_and_walk()
    ghist = 0xA001
    bench.set_row(3, 100, last=5, context=9, stride=2, pc_tag=0x1ABC, stride_confidence=1,
                  context_tag=0x0123, context_confidence=6)
    bench.step(lanes=[(2, make_pc(3, 100, 0x1ABC), ghist, 7, 0x1F0)])
    bench.idle(3)
    entry = bench.entry_of(0x1F0)
    assert (entry.bank, entry.row, entry.pc_tag) == (3, 100, 0x1ABC)
    assert entry.context_tag == context_tag_of(0x1ABC, ghist)
    assert entry.stride_hit and not entry.context_hit
    assert (entry.stride_candidate, entry.context_candidate, entry.stride) == (7, 9, 2)
    assert (entry.stride_confidence, entry.context_confidence) == (1, 6)
    assert not entry.sent and entry.provider == PROVIDER_NONE


def test_rule5_freeing_by_retire_squash_and_validation():
    bench = Bench()
    bench.reset_and_walk()
    robs = [0x1FE, 0x1FF, 0x000, 0x001]
    bench.step(lanes=[(bank, make_pc(bank, 2, 3), 0, bank, robs[bank]) for bank in range(4)])
    bench.idle(3)
    assert len(bench.entries()) == 4

    # Retire across the wrap frees the two oldest
    bench.step(retire=0x000)
    assert len(bench.entries()) == 4
    bench.step()
    assert {entry.rob for entry in bench.entries()} == {0x000, 0x001}

    bench.step(writebacks=[(1, 0x000, 0)], squash=0x001)
    bench.step()
    assert bench.entries() == []


def test_rule6_oldest_mismatch_flushes_unless_covered():
    bench = Bench()
    bench.reset_and_walk()
    for bank in range(3):
        bench.set_row(bank, 9, last=1000 * (bank + 1), pc_tag=4, stride_confidence=5)
    robs = [0x105, 0x0FF, 0x102]
    bench.step(lanes=[(bank, make_pc(bank, 9, 4), 0, bank, robs[bank]) for bank in range(3)])
    bench.idle(3)
    assert all(entry.sent for entry in bench.entries())
    bench.idle(2)

    # Ports 0 and 2 mismatch, port 1 matches
    bench.step(writebacks=[(0, 0x105, 1), (1, 0x0FF, 2000), (2, 0x102, 3)])
    capture = bench.edge
    assert bench.step()["fl_valid"] == 0
    out = bench.step()
    assert bench.edge == capture + 2
    assert (out["fl_valid"], out["fl_rob"]) == (1, 0x102)
    bench.idle(2)
    assert bench.model.csr.counters["hits"] == 1
    assert bench.model.csr.counters["flushes"] == 1

    # Squash in the same and in the next cycle cover the mismatch
    for delay in (0, 1):
        rob = 0x120 + delay
        bench.set_row(0, 9, last=5, pc_tag=4, stride_confidence=5)
        bench.step(lanes=[(0, make_pc(0, 9, 4), 0, 1, rob)])
        bench.idle(6)
        if delay == 0:
            bench.step(writebacks=[(0, rob, 1)], squash=rob)
            bench.step()
        else:
            bench.step(writebacks=[(0, rob, 1)])
            bench.step(squash=rob)
        assert bench.step()["fl_valid"] == 0


def test_rule7_squash_kills_lookups_in_flight():
    bench = Bench()
    bench.reset_and_walk()
    for bank in range(4):
        bench.set_row(bank, 1, last=10, pc_tag=2, stride_confidence=3)
    bench.step(lanes=[(0, make_pc(0, 1, 2), 0, 1, 0x010)])
    bench.step(lanes=[(0, make_pc(1, 1, 2), 0, 2, 0x011)])
    bench.step(lanes=[(0, make_pc(2, 1, 2), 0, 3, 0x012)])
    out = bench.step(squash=0x010, lanes=[(0, make_pc(3, 1, 2), 0, 4, 0x010)])
    assert out["ew_valid"] == 0b0001
    out = bench.step()
    assert out["ew_valid"] == 0
    assert bench.entries() == []
    out = bench.step()
    assert out["ew_valid"] == 0
    out = bench.step()
    assert out["ew_valid"] == 0b1000
    assert {entry.rob for entry in bench.entries()} == {0x010}


def test_rule8_stride_and_context_training():
    bench = Bench()
    bench.reset_and_walk()
    ghist = 0x0042
    pc = make_pc(2, 33, 0x0AA)
    values = [100, 107, 114, 121, 128, 135, 142]
    stride_confidence = []
    for index, value in enumerate(values):
        bench.step(lanes=[(0, pc, ghist, index, index)])
        bench.idle(5)
        bench.step(writebacks=[(0, index, value)])
        bench.idle(8)
        meta = bench.model.meta_macro[2][33]
        assert bench.model.last_macro[2][33] == value
        stride_confidence.append((meta >> 45) & 7)
        if index >= 1:
            assert meta & 0xFFFFFFFF == 7
    assert stride_confidence == [0, 0, 1, 2, 3, 4, 5]

    # Context installed on the first miss, then takes every mismatching value
    assert (bench.model.meta_macro[2][33] >> 48) & 0x1FFF == context_tag_of(0x0AA, ghist)
    assert bench.model.meta_macro[2][33] >> 61 == 0
    assert bench.model.context_macro[2][33] == 142

    # Resident confidence above zero is lowered and the tag kept
    bench.model.meta_macro[2][33] = (bench.model.meta_macro[2][33] & ((1 << 48) - 1)) | \
        context_word(0x0777, 2)
    bench.step(lanes=[(0, pc, ghist, 20, 20)])
    bench.idle(5)
    bench.step(writebacks=[(0, 20, 149)])
    bench.idle(8)
    meta = bench.model.meta_macro[2][33]
    assert (meta >> 48) & 0x1FFF == 0x0777
    assert meta >> 61 == 1
    assert bench.model.context_macro[2][33] == 142


def test_rule9_write_buffer_drops_highest_port():
    bench = Bench()
    bench.reset_and_walk()
    rob = 0
    for _ in range(3):
        bench.step(lanes=[(0, make_pc(0, rob, 1), 0, rob, rob)])
        rob += 1
    for _ in range(3):
        bench.step(lanes=[(0, make_pc(0, rob, 1), 0, rob, rob)])
        rob += 1
    bench.idle(8)
    assert len(bench.entries()) == 6

    # Six updates to bank 0 over two edges: space 4, then 4 - 3 + 1 = 2
    bench.step(writebacks=[(0, 0, 1), (1, 1, 2), (2, 2, 3)])
    bench.step(writebacks=[(0, 3, 4), (1, 4, 5), (2, 5, 6)])
    bench.idle(10)
    assert bench.model.csr.counters["train_drops"] == 1
    assert [bench.model.last_macro[0][row] for row in range(6)] == [1, 2, 3, 4, 5, 0]


def test_update_needs_an_enabled_component():
    bench = Bench()
    bench.reset_and_walk()
    bench.model.csr.ctrl = 0x3
    rob = 0
    for _ in range(6):
        bench.step(lanes=[(0, make_pc(0, rob, 1), 0, rob, rob)])
        rob += 1
    bench.idle(8)
    assert len(bench.entries()) == 6

    # Six validations to bank 0 would overflow the buffer if they made updates
    bench.step(writebacks=[(0, 0, 1), (1, 1, 2), (2, 2, 3)])
    bench.step(writebacks=[(0, 3, 4), (1, 4, 5), (2, 5, 6)])
    bench.idle(10)
    assert bench.entries() == []
    assert bench.model.csr.counters["train_drops"] == 0
    assert [bench.model.last_macro[0][row] for row in range(6)] == [0] * 6
    assert all(bench.model.meta_macro[0][row] == 0 for row in range(6))


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def axi_write(bench, address, data, strobe=0xF):
    while not bench.out["axi_phase"]:
        bench.step()
    signals = {"s_axi_awvalid": 1, "s_axi_awaddr": address, "s_axi_wvalid": 1,
               "s_axi_wdata": data, "s_axi_wstrb": strobe, "s_axi_bready": 1}
    while True:
        ready = bench.out["s_axi_awready"]
        bench.step(**signals)
        bench.step(**signals)
        if ready:
            break
    held = {"s_axi_bready": 1}
    write_edge = bench.edge + 2
    bench.step(**held)
    out = bench.step(**held)
    assert out["s_axi_bvalid"] == 1
    bench.step(**held)
    bench.step(**held)
    return write_edge, out["s_axi_bresp"]


def test_counter_write_wins_over_increment():
    bench = Bench()
    bench.reset_and_walk()
    while not bench.out["axi_phase"]:
        bench.step()
    signals = {"s_axi_awvalid": 1, "s_axi_awaddr": 0x10, "s_axi_wvalid": 1,
               "s_axi_wdata": 0x1000, "s_axi_wstrb": 0xF, "s_axi_bready": 1}

    # Handshakes at axi edge X, register written at X+1
    bench.step(lanes=[(0, make_pc(0, 1, 1), 0, 1, 1)], **signals)
    handshake = bench.edge
    assert bench.out["s_axi_awready"] == 0
    bench.step(lanes=[(0, make_pc(0, 1, 1), 0, 2, 2), (1, make_pc(1, 1, 1), 0, 3, 3)],
               s_axi_bready=1)
    assert bench.model.csr.counters["lookups"] == 1
    bench.step(lanes=[(0, make_pc(0, 1, 1), 0, 4, 4)], s_axi_bready=1)
    assert bench.edge == handshake + 2
    assert bench.model.csr.counters["lookups"] == 0x1000
    assert bench.out["s_axi_bvalid"] == 1 and bench.out["s_axi_bresp"] == 0
    bench.step(s_axi_bready=1)
    assert bench.model.csr.counters["lookups"] == 0x1001
    assert bench.out["s_axi_bvalid"] == 1
    bench.step(s_axi_bready=1)
    assert bench.out["s_axi_bvalid"] == 0
    assert bench.out["s_axi_awready"] == 1


def test_register_responses():
    bench = Bench()
    bench.reset_and_walk()
    assert axi_write(bench, 0x08, 0xFFFFFFFF)[1] == 2
    assert axi_write(bench, 0x2C, 0x1)[1] == 2
    assert axi_write(bench, 0x04, 0xFFFFFFFF, 0x2)[1] == 0
    assert bench.model.csr.thresh == 0x0703
    assert bench.model.walk_done


# ----------------------------------------------------------------------------
# Vector file
# ----------------------------------------------------------------------------

def test_vector_file_is_current():
    if not os.path.exists(VECTOR_FILE):
        pytest.fail("vector file missing: run model/gen_vectors.py")
    lines, _, _ = gen_vectors.run()
    with open(VECTOR_FILE) as handle:
        stored = handle.read().splitlines()
    assert stored[0].startswith("// generated by model/gen_vectors.py")
    assert stored[1:] == lines
    assert os.path.getsize(VECTOR_FILE) < 2_000_000
    assert all(len(line.split()) == 62 for line in stored[1:])


def test_vector_stimulus_obeys_core_duties():
    with open(VECTOR_FILE) as handle:
        rows = [[int(word, 16) for word in line.split()] for line in handle.read().splitlines()[1:]]
    accepted = {}
    squashed_at = {}
    flushes = []
    lk_ready = 0
    squash_count = 0
    for edge, row in enumerate(rows):
        if not row[0]:
            accepted.clear()
            squashed_at.clear()
        # Lookups
        if lk_ready:
            for lane in range(4):
                if row[3] & (1 << lane):
                    rob = row[16 + lane]
                    assert rob not in accepted, "ROB index {} twice in flight".format(rob)
                    assert edge >= squashed_at.pop(rob, -10) + 2
                    accepted[rob] = edge
        # Writebacks
        for port in range(3):
            if row[20] & (1 << port):
                rob = row[21 + port]
                if rob in accepted:
                    assert edge >= accepted[rob] + 5
                assert rob not in squashed_at or squashed_at[rob] > edge
        # Squash follows a flush
        if row[27]:
            squash_count += 1
            start = row[28]
            assert any((rob + 1) & 0x1FF == start and flush_edge + 2 <= edge
                       for flush_edge, rob in flushes)
            for rob in list(accepted):
                if ((rob - start) & 0x1FF) < 256:
                    del accepted[rob]
                    squashed_at[rob] = edge
        # Retirement
        if row[29]:
            for rob in list(accepted):
                if ((rob - row[30]) & 0x1FF) >= 256:
                    del accepted[rob]
        lk_ready = row[40]
        if row[61] & (1 << 11) and row[51]:
            flushes.append((edge, row[52]))
    assert squash_count > 10


def test_vector_reset_windows():
    with open(VECTOR_FILE) as handle:
        rows = [[int(word, 16) for word in line.split()] for line in handle.read().splitlines()[1:]]
    readies = (53, 54, 57)
    valids = (42, 51, 55, 58)
    falls = [edge for edge in range(len(rows))
             if not rows[edge][0] and (edge == 0 or rows[edge - 1][0])]
    assert len(falls) == 3
    cases = set()
    for fall in falls:
        rise = next(edge for edge in range(fall, len(rows)) if rows[edge][0])
        release = rise + 2
        if fall == 0:
            start = fall + 3
        else:
            start = fall + 2 if rows[fall + 1][41] else fall + 3
            cases.add((start - fall + 1, rise - fall))
            assert all(rows[edge][40] == 1 for edge in range(fall, start))
            assert any(rows[edge][3] for edge in range(fall, start + 1))
        for edge in range(start, release):
            row = rows[edge]
            assert row[40] == 0, edge
            assert all(row[column] == 0 for column in readies + valids), edge
            assert all(row[61] >> (column - 40) & 1 for column in (40,) + readies + valids), edge
        row = rows[release]
        assert row[40] == 1 and all(row[column] == 1 for column in readies)

        # Lookups, a write and a read in the first cycle after R
        first = rows[release + 1]
        assert first[3] and first[31] and first[33] and first[37]
        assert rows[release + 1][41] == 0

    # A at the third and at the fourth low edge, and one reset of the minimum length
    assert {edge for edge, _ in cases} == {3, 4}
    assert gen_vectors.MINIMUM_RESET in {length for _, length in cases}


def test_vector_coverage():
    lines, model, statistics = gen_vectors.run()
    assert statistics["ew"] > 300
    assert statistics["flush"] > 20
    assert statistics["queue_full_cycles"] > 50
    assert statistics["axi_reads"] > 50 and statistics["axi_writes"] > 30
    assert model.csr.counters["train_drops"] > 0 or statistics["ew"] > 0
    assert max(len(line) for line in lines) < 400


def test_model_masks_unknown_values():
    bench = Bench()
    for _ in range(2):
        bench.step(rst_n=0)
        assert all(value is None for key, value in bench.out.items() if not isinstance(value, list))
        assert bench.out["ew_value"] == [None] * 4

    # The reset request sets phase_q at the third low edge
    bench.step(rst_n=0)
    assert bench.out["axi_phase"] == 1
    assert all(value is None for key, value in bench.out.items()
               if key != "axi_phase" and not isinstance(value, list))

    # The reset register is known from the fourth low edge, whatever the divider phase
    bench.step(rst_n=0)
    assert bench.out["lk_ready"] == 0
    assert bench.out["axi_phase"] == 1
    assert all(bench.out[name] == 0 for name in READIES + VALIDS)
    assert bench.out["ew_value"] == [None] * 4
    bench.reset()
    assert bench.out["s_axi_awready"] == 1
    assert bench.out["ew_valid"] == 0
    assert bench.out["ew_value"] == [None] * 4
    assert all(word is None for word in bench.model.last_macro[0])

    # Without a reset nothing becomes known
    bench = Bench()
    for _ in range(20):
        bench.step()
    assert all(value is None for key, value in bench.out.items() if not isinstance(value, list))
