# ============================================================================
# vpu_model.py
# Cycle-accurate reference model of the VPU block
# ============================================================================

from dataclasses import dataclass, field, replace
from typing import Optional

LANES = 4
BANKS = 4
PORTS = 3
ROWS = 128
BUFFER_DEPTH = 4
WALK_ROWS = 128

MASK_64 = (1 << 64) - 1
MASK_32 = (1 << 32) - 1
ROB_MASK = 0x1FF

PROVIDER_NONE = 0
PROVIDER_STRIDE = 1
PROVIDER_CONTEXT = 2

META_STRIDE_FIELDS = (1 << 48) - 1
META_CONTEXT_FIELDS = MASK_64 & ~META_STRIDE_FIELDS
META_CONTEXT_CONFIDENCE = 0x7 << 61

RESP_OKAY = 0
RESP_SLVERR = 2

# Register addresses
ADDRESS_CTRL = 0x00
ADDRESS_THRESH = 0x04
ADDRESS_STATUS = 0x08
COUNTER_ADDRESSES = {
    0x10: "lookups",
    0x14: "predictions",
    0x18: "hits",
    0x1C: "flushes",
    0x20: "queue_full",
    0x24: "bank_conflicts",
    0x28: "train_drops",
}
CTRL_RESET = 0x0000000F
THRESH_RESET = 0x00000303
CTRL_FIELDS = 0x0000000F
THRESH_FIELDS = 0x00000707

INPUT_DEFAULTS = {
    "rst_n": 0,
    "test_mode": 0,
    "scan_en": 0,
    "lk_valid": 0,
    "lk_pc": [0] * LANES,
    "lk_ghist": [0] * LANES,
    "lk_ptag": [0] * LANES,
    "lk_rob": [0] * LANES,
    "vl_valid": 0,
    "vl_rob": [0] * PORTS,
    "vl_value": [0] * PORTS,
    "vl_squash_valid": 0,
    "vl_squash_rob": 0,
    "vl_retire_valid": 0,
    "vl_retire_rob": 0,
    "s_axi_awvalid": 0,
    "s_axi_awaddr": 0,
    "s_axi_wvalid": 0,
    "s_axi_wdata": 0,
    "s_axi_wstrb": 0,
    "s_axi_bready": 0,
    "s_axi_arvalid": 0,
    "s_axi_araddr": 0,
    "s_axi_rready": 0,
}


# ----------------------------------------------------------------------------
# Encodings
# ----------------------------------------------------------------------------

def younger_or_equal(rob, reference):
    return ((rob - reference) & ROB_MASK) < 256


def older(rob, reference):
    return not younger_or_equal(rob, reference)


def bits(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def sign_extend_32(value):
    value &= MASK_32
    if value & (1 << 31):
        return value | (MASK_64 & ~MASK_32)
    return value


def bank_of(pc):
    return bits(pc, 1, 0)


def row_of(pc):
    return bits(pc, 8, 2)


def pc_tag_of(pc):
    return bits(pc, 21, 9) ^ bits(pc, 34, 22) ^ bits(pc, 45, 35)


def context_tag_of(pc_tag, ghist):
    return pc_tag ^ bits(ghist, 12, 0) ^ bits(ghist, 15, 13)


def metadata_fields(word):
    return {
        "stride": bits(word, 31, 0),
        "pc_tag": bits(word, 44, 32),
        "stride_confidence": bits(word, 47, 45),
        "context_tag": bits(word, 60, 48),
        "context_confidence": bits(word, 63, 61),
    }


def stride_word(stride, pc_tag, confidence):
    return (stride & MASK_32) | (pc_tag << 32) | (confidence << 45)


def context_word(context_tag, confidence):
    return (context_tag << 48) | (confidence << 61)


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe & (1 << byte):
            mask |= 0xFF << (8 * byte)
    return mask


# ----------------------------------------------------------------------------
# Pipeline records
# ----------------------------------------------------------------------------

@dataclass
class Lookup:
    pc: int
    ghist: int
    ptag: int
    rob: int


@dataclass
class BankRequest:
    eligible: bool
    lane: int
    row: int
    pc_tag: int
    context_tag: int
    ptag: int
    rob: int


@dataclass
class BankStage1:
    request: BankRequest
    last_word: Optional[int]
    context_word: Optional[int]
    meta_word: Optional[int]


@dataclass
class BankStage2:
    eligible: bool
    row: int
    pc_tag: int
    context_tag: int
    ptag: int
    rob: int
    stride_candidate: Optional[int] = None
    context_candidate: Optional[int] = None
    stride_hit: bool = False
    context_hit: bool = False
    stride: int = 0
    stride_confidence: int = 0
    context_confidence: int = 0


@dataclass
class QueueEntry:
    rob: int
    sent: bool
    provider: int
    stride_hit: bool
    context_hit: bool
    stride_candidate: int
    context_candidate: int
    stride: int
    bank: int
    row: int
    stride_confidence: int
    context_confidence: int
    pc_tag: int
    context_tag: int


@dataclass
class Writeback:
    rob: int
    value: int


@dataclass
class ValidateStage0:
    writebacks: list = field(default_factory=lambda: [None] * PORTS)
    squash: Optional[int] = None
    retire: Optional[int] = None


@dataclass
class Validation:
    rob: int
    value: int
    entry: QueueEntry
    stride_match: bool
    context_match: bool
    flush_candidate: bool
    covered: bool


@dataclass
class Update:
    bank: int
    row: int
    value: int
    write_last: bool
    write_context_value: bool
    metadata: int
    metadata_mask: int


@dataclass
class AxiState:
    awready: int = 0
    wready: int = 0
    arready: int = 0
    bvalid: int = 0
    bresp: int = 0
    rvalid: int = 0
    rdata: int = 0
    rresp: int = 0
    address_held: bool = False
    address: int = 0
    data_held: bool = False
    data: int = 0
    strobe: int = 0
    read_held: bool = False
    read_address: int = 0


@dataclass
class CsrState:
    ctrl: int = CTRL_RESET
    thresh: int = THRESH_RESET
    counters: dict = field(default_factory=lambda: {name: 0 for name in COUNTER_ADDRESSES.values()})

    @property
    def predict_enable(self):
        return bool(self.ctrl & 1)

    @property
    def train_enable(self):
        return bool(self.ctrl & 2)

    @property
    def stride_enable(self):
        return bool(self.ctrl & 4)

    @property
    def context_enable(self):
        return bool(self.ctrl & 8)

    @property
    def stride_threshold(self):
        return bits(self.thresh, 2, 0)

    @property
    def context_threshold(self):
        return bits(self.thresh, 10, 8)


def axi_reset_state():
    return AxiState(awready=1, wready=1, arready=1)


def empty_counts():
    return {name: 0 for name in COUNTER_ADDRESSES.values()}


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class VpuModel:

    def __init__(self, queue_depth=32):
        self.queue_depth = queue_depth

        # Reset synchronizer, divider and reset register (unknown at power-up)
        self.sync_first = None
        self.sync_second = None
        self.phase = None
        self.reset_q = None
        self.test_mode = 0
        self.test_rst_n = 1
        self.core_known = False
        self.axi_known = False

        # Macros have no reset: None is an unknown word
        self.last_macro = [[None] * ROWS for _ in range(BANKS)]
        self.context_macro = [[None] * ROWS for _ in range(BANKS)]
        self.meta_macro = [[None] * ROWS for _ in range(BANKS)]

        self.reset_registers()
        self.axi = axi_reset_state()

    def reset_registers(self):
        self.stage0 = [None] * LANES
        self.stage1 = [None] * BANKS
        self.stage2 = [None] * BANKS
        self.ew_valid = [0] * BANKS
        self.ew_ptag = [0] * BANKS
        self.ew_value = [0] * BANKS
        self.queue = [None] * self.queue_depth
        self.validate0 = ValidateStage0()
        self.validate1 = [None] * PORTS
        self.fl_valid = 0
        self.fl_rob = 0
        self.updates = [None] * PORTS
        self.buffers = [[] for _ in range(BANKS)]
        self.walk_row = 0
        self.walk_done = False
        self.csr = CsrState()
        self.counts = empty_counts()

    # ------------------------------------------------------------------------
    # One rising edge of core_clk
    # ------------------------------------------------------------------------

    def step(self, inputs):
        signals = dict(INPUT_DEFAULTS)
        signals.update(inputs)

        # Control of the cycle before the edge
        request = self.reset_request(signals)
        reset = self.internal_reset(signals)
        axi_edge = self.axi_edge_of_cycle(signals)

        read_result = self.read_register(self.axi.read_address)
        if reset is None:
            self.core_known = False
        elif reset:
            self.apply_core_reset()
        elif self.core_known:
            self.edge(signals)

        self.edge_axi(signals, reset, axi_edge, read_result)
        self.advance_divider(request, reset, axi_edge)
        self.advance_synchronizer(signals)
        self.test_mode = signals["test_mode"]
        self.test_rst_n = signals["rst_n"]
        return self.outputs()

    # Synchronizer output; the synchronizer is bypassed in test mode
    def reset_request(self, signals):
        if signals["test_mode"]:
            return not signals["rst_n"]
        if self.sync_second is None:
            return None
        return not self.sync_second

    def internal_reset(self, signals):
        if signals["test_mode"]:
            return not signals["rst_n"]
        if self.reset_q is None:
            return None
        return bool(self.reset_q)

    def axi_edge_of_cycle(self, signals):
        if signals["test_mode"]:
            return True
        if self.phase is None:
            return None
        return bool(self.phase)

    # phase_q on core_clk and the internal reset register on axi_clk
    def advance_divider(self, request, reset, axi_edge):
        if request is True or reset is True:
            forced = True
        elif request is False and reset is False:
            forced = False
        else:
            forced = None
        if forced:
            phase = 1
        elif forced is None:
            # Held at 1 or toggled from 0 both give 1
            phase = 1 if self.phase == 0 else None
        else:
            phase = None if self.phase is None else 1 - self.phase

        request_bit = None if request is None else int(request)
        if axi_edge:
            self.reset_q = request_bit
        elif axi_edge is None and (request_bit is None or request_bit != self.reset_q):
            self.reset_q = None
        self.phase = phase

    def advance_synchronizer(self, signals):
        self.sync_second = self.sync_first
        self.sync_first = 1 if signals["rst_n"] else 0

    def apply_core_reset(self):
        self.reset_registers()
        self.core_known = True

    # ------------------------------------------------------------------------
    # Core domain, computed from the state before the edge
    # ------------------------------------------------------------------------

    def edge(self, signals):
        csr = self.csr
        squash = self.validate0.squash

        requests, conflicts = self.steer()
        read_words = self.read_macros(requests)
        stage1 = self.stage1_next(requests, read_words)
        stage2 = self.stage2_next(squash)
        allocation = self.allocate(squash, csr)
        validation, frees, hits = self.validate_read()
        flush = self.select_flush()
        updates = self.form_updates(csr)
        entering, drops, writes = self.write_buffers()
        walk_row = self.walk_row if not self.walk_done else None
        counts = {
            "lookups": 0,
            "bank_conflicts": conflicts,
            "predictions": sum(allocation["ew_valid"]),
            "queue_full": allocation["queue_full"],
            "hits": hits,
            "flushes": flush[0],
            "train_drops": drops,
        }
        axi_write = self.csr_write_request()

        # Lookup stage 0
        accepted = [None] * LANES
        for lane in range(LANES):
            if signals["lk_valid"] & (1 << lane):
                accepted[lane] = Lookup(
                    pc=signals["lk_pc"][lane],
                    ghist=signals["lk_ghist"][lane],
                    ptag=signals["lk_ptag"][lane],
                    rob=signals["lk_rob"][lane],
                )
        counts["lookups"] = sum(1 for lookup in accepted if lookup is not None)

        # Validation stage 0
        validate0 = ValidateStage0()
        for port in range(PORTS):
            if signals["vl_valid"] & (1 << port):
                validate0.writebacks[port] = Writeback(signals["vl_rob"][port] & ROB_MASK,
                                                       signals["vl_value"][port] & MASK_64)
        if signals["vl_squash_valid"]:
            validate0.squash = signals["vl_squash_rob"] & ROB_MASK
        if signals["vl_retire_valid"]:
            validate0.retire = signals["vl_retire_rob"] & ROB_MASK

        # Commit
        self.apply_csr(axi_write)
        self.stage0 = accepted
        self.stage1 = stage1
        self.stage2 = stage2
        for bank in range(BANKS):
            if allocation["ew_valid"][bank]:
                self.ew_ptag[bank] = allocation["ew_ptag"][bank]
                self.ew_value[bank] = allocation["ew_value"][bank]
        self.ew_valid = allocation["ew_valid"]
        for index in frees:
            self.queue[index] = None
        for index, entry in allocation["writes"].items():
            assert self.queue[index] is None
            self.queue[index] = entry
        self.validate0 = validate0
        self.validate1 = validation
        self.fl_valid, self.fl_rob = flush[0], flush[1] if flush[0] else self.fl_rob
        self.updates = updates
        self.write_macros(writes, walk_row)
        for bank in range(BANKS):
            self.buffers[bank] = self.buffers[bank][1 if writes[bank] else 0:] + entering[bank]
        if walk_row is not None:
            self.walk_row += 1
            if walk_row == WALK_ROWS - 1:
                self.walk_done = True
        self.counts = counts

    # Steering and hashes, cycle 0 to 1
    def steer(self):
        requests = [None] * BANKS
        conflicts = 0
        for lane, lookup in enumerate(self.stage0):
            if lookup is None:
                continue
            bank = bank_of(lookup.pc)
            if requests[bank] is not None:
                conflicts += 1
                continue
            pc_tag = pc_tag_of(lookup.pc)
            requests[bank] = BankRequest(
                eligible=self.walk_done,
                lane=lane,
                row=row_of(lookup.pc),
                pc_tag=pc_tag,
                context_tag=context_tag_of(pc_tag, lookup.ghist),
                ptag=lookup.ptag,
                rob=lookup.rob & ROB_MASK,
            )
        return requests, conflicts

    # Macro read, sampled before the write of the same edge
    def read_macros(self, requests):
        words = [None] * BANKS
        for bank, request in enumerate(requests):
            if request is not None and request.eligible:
                words[bank] = (self.last_macro[bank][request.row],
                               self.context_macro[bank][request.row],
                               self.meta_macro[bank][request.row])
        return words

    def stage1_next(self, requests, read_words):
        stage1 = [None] * BANKS
        for bank, request in enumerate(requests):
            if request is None:
                continue
            words = read_words[bank] or (None, None, None)
            stage1[bank] = BankStage1(request, *words)
        return stage1

    @staticmethod
    def killed(rob, squash):
        return squash is not None and younger_or_equal(rob, squash)

    # Stride add and tag compares, cycle 1 to 2
    def stage2_next(self, squash):
        stage2 = [None] * BANKS
        for bank, slot in enumerate(self.stage1):
            if slot is None or self.killed(slot.request.rob, squash):
                continue
            request = slot.request
            record = BankStage2(
                eligible=request.eligible,
                row=request.row,
                pc_tag=request.pc_tag,
                context_tag=request.context_tag,
                ptag=request.ptag,
                rob=request.rob,
            )
            if request.eligible:
                assert None not in (slot.last_word, slot.context_word, slot.meta_word), \
                    "unknown table word used by an eligible lookup"
                meta = metadata_fields(slot.meta_word)
                record.stride = meta["stride"]
                record.stride_candidate = (slot.last_word + sign_extend_32(meta["stride"])) & MASK_64
                record.context_candidate = slot.context_word
                record.stride_hit = meta["pc_tag"] == request.pc_tag
                record.context_hit = meta["context_tag"] == request.context_tag
                record.stride_confidence = meta["stride_confidence"]
                record.context_confidence = meta["context_confidence"]
            stage2[bank] = record
        return stage2

    @staticmethod
    def provider_of(record, csr):
        if (record.context_hit and csr.context_enable
                and record.context_confidence >= csr.context_threshold):
            return PROVIDER_CONTEXT
        if (record.stride_hit and csr.stride_enable
                and record.stride_confidence >= csr.stride_threshold):
            return PROVIDER_STRIDE
        return PROVIDER_NONE

    # Provider select and queue allocation, cycle 2 to 3
    def allocate(self, squash, csr):
        free = [index for index, entry in enumerate(self.queue) if entry is None]
        result = {"ew_valid": [0] * BANKS, "ew_ptag": [0] * BANKS, "ew_value": [0] * BANKS,
                  "writes": {}, "queue_full": 0}
        for bank, record in enumerate(self.stage2):
            if record is None or not record.eligible or self.killed(record.rob, squash):
                continue
            if not free:
                result["queue_full"] += 1
                continue
            index = free.pop(0)
            provider = self.provider_of(record, csr)
            sent = provider != PROVIDER_NONE and csr.predict_enable
            result["writes"][index] = QueueEntry(
                rob=record.rob,
                sent=sent,
                provider=provider,
                stride_hit=record.stride_hit,
                context_hit=record.context_hit,
                stride_candidate=record.stride_candidate,
                context_candidate=record.context_candidate,
                stride=record.stride,
                bank=bank,
                row=record.row,
                stride_confidence=record.stride_confidence,
                context_confidence=record.context_confidence,
                pc_tag=record.pc_tag,
                context_tag=record.context_tag,
            )
            if sent:
                result["ew_valid"][bank] = 1
                result["ew_ptag"][bank] = record.ptag
                if provider == PROVIDER_CONTEXT:
                    result["ew_value"][bank] = record.context_candidate
                else:
                    result["ew_value"][bank] = record.stride_candidate
        return result

    # Queue CAM, compare and free, cycle 0 to 1 of validation
    def validate_read(self):
        stage = self.validate0
        validation = [None] * PORTS
        frees = set()
        hits = 0
        for port, writeback in enumerate(stage.writebacks):
            if writeback is None:
                continue
            matches = [index for index, entry in enumerate(self.queue)
                       if entry is not None and entry.rob == writeback.rob]
            assert len(matches) <= 1, "two valid queue entries with one ROB index"
            if not matches:
                continue
            index = matches[0]
            entry = self.queue[index]
            frees.add(index)
            stride_match = entry.stride_candidate == writeback.value
            context_match = entry.context_candidate == writeback.value
            provider_match = context_match if entry.provider == PROVIDER_CONTEXT else stride_match
            if entry.sent and provider_match:
                hits += 1
            validation[port] = Validation(
                rob=writeback.rob,
                value=writeback.value,
                entry=entry,
                stride_match=stride_match,
                context_match=context_match,
                flush_candidate=entry.sent and not provider_match,
                covered=self.killed(writeback.rob, stage.squash),
            )
        for index, entry in enumerate(self.queue):
            if entry is None:
                continue
            if stage.squash is not None and younger_or_equal(entry.rob, stage.squash):
                frees.add(index)
            if stage.retire is not None and older(entry.rob, stage.retire):
                frees.add(index)
        return validation, frees, hits

    # Oldest uncovered mismatch, cycle 1 to 2
    def select_flush(self):
        squash = self.validate0.squash
        oldest = None
        for record in self.validate1:
            if record is None or not record.flush_candidate:
                continue
            if record.covered or self.killed(record.rob, squash):
                continue
            if oldest is None or older(record.rob, oldest):
                oldest = record.rob
        if oldest is None:
            return 0, 0
        return 1, oldest

    # Training updates, cycle 1 to 2
    def form_updates(self, csr):
        updates = [None] * PORTS
        if not (csr.train_enable and self.walk_done):
            return updates
        if not (csr.stride_enable or csr.context_enable):
            return updates
        for port, record in enumerate(self.validate1):
            if record is None:
                continue
            entry = record.entry
            update = Update(bank=entry.bank, row=entry.row, value=record.value,
                            write_last=False, write_context_value=False,
                            metadata=0, metadata_mask=0)
            if csr.stride_enable:
                self.train_stride(update, record, entry)
            if csr.context_enable:
                self.train_context(update, record, entry)
            updates[port] = update
        return updates

    @staticmethod
    def train_stride(update, record, entry):
        if entry.stride_hit and record.stride_match:
            fields = stride_word(entry.stride, entry.pc_tag, min(7, entry.stride_confidence + 1))
        elif entry.stride_hit:
            last_value = (entry.stride_candidate - sign_extend_32(entry.stride)) & MASK_64
            stride = (record.value - last_value) & MASK_32
            fields = stride_word(stride, entry.pc_tag, 0)
        else:
            fields = stride_word(0, entry.pc_tag, 0)
        update.write_last = True
        update.metadata |= fields
        update.metadata_mask |= META_STRIDE_FIELDS

    @staticmethod
    def train_context(update, record, entry):
        if entry.context_hit and record.context_match:
            update.metadata |= context_word(entry.context_tag, min(7, entry.context_confidence + 1))
            update.metadata_mask |= META_CONTEXT_FIELDS
        elif entry.context_hit or entry.context_confidence == 0:
            update.metadata |= context_word(entry.context_tag, 0)
            update.metadata_mask |= META_CONTEXT_FIELDS
            update.write_context_value = True
        else:
            update.metadata |= context_word(0, entry.context_confidence - 1)
            update.metadata_mask |= META_CONTEXT_CONFIDENCE

    # Write buffers, cycle 2 to 3
    def write_buffers(self):
        entering = [[] for _ in range(BANKS)]
        writes = [None] * BANKS
        drops = 0
        for bank in range(BANKS):
            if self.buffers[bank]:
                writes[bank] = self.buffers[bank][0]
        for update in self.updates:
            if update is None:
                continue
            bank = update.bank
            occupancy = len(self.buffers[bank])
            space = BUFFER_DEPTH - occupancy + (1 if writes[bank] is not None else 0)
            if len(entering[bank]) < space:
                entering[bank].append(update)
            else:
                drops += 1
        return entering, drops, writes

    def write_macros(self, writes, walk_row):
        for bank in range(BANKS):
            if walk_row is not None:
                assert writes[bank] is None
                self.last_macro[bank][walk_row] = 0
                self.context_macro[bank][walk_row] = 0
                self.meta_macro[bank][walk_row] = 0
                continue
            update = writes[bank]
            if update is None:
                continue
            if update.write_last:
                self.last_macro[bank][update.row] = update.value
            if update.write_context_value:
                self.context_macro[bank][update.row] = update.value
            if update.metadata_mask:
                old = self.meta_macro[bank][update.row]
                assert old is not None, "masked write into an unknown metadata word"
                self.meta_macro[bank][update.row] = \
                    (old & ~update.metadata_mask) | (update.metadata & update.metadata_mask)

    # ------------------------------------------------------------------------
    # Registers and counters
    # ------------------------------------------------------------------------

    def csr_write_request(self):
        axi = self.axi
        if axi.address_held and axi.data_held and self.phase:
            return axi.address, axi.data, axi.strobe
        return None

    def apply_csr(self, axi_write):
        csr = self.csr
        address, data, mask = None, 0, 0
        if axi_write is not None:
            address, data, strobe = axi_write
            mask = strobe_mask(strobe)

        if address == ADDRESS_CTRL:
            csr.ctrl = ((csr.ctrl & ~mask) | (data & mask)) & CTRL_FIELDS
        if address == ADDRESS_THRESH:
            csr.thresh = ((csr.thresh & ~mask) | (data & mask)) & THRESH_FIELDS

        # A write wins over the increment of the same edge
        for counter_address, name in COUNTER_ADDRESSES.items():
            if address == counter_address:
                csr.counters[name] = (csr.counters[name] & ~mask) | (data & mask)
            else:
                csr.counters[name] = (csr.counters[name] + self.counts[name]) & MASK_32

    def read_register(self, address):
        csr = self.csr
        if address == ADDRESS_CTRL:
            return csr.ctrl, RESP_OKAY
        if address == ADDRESS_THRESH:
            return csr.thresh, RESP_OKAY
        if address == ADDRESS_STATUS:
            return int(self.walk_done), RESP_OKAY
        if address in COUNTER_ADDRESSES:
            return csr.counters[COUNTER_ADDRESSES[address]], RESP_OKAY
        return 0, RESP_SLVERR

    @staticmethod
    def write_response(address):
        if address in (ADDRESS_CTRL, ADDRESS_THRESH) or address in COUNTER_ADDRESSES:
            return RESP_OKAY
        return RESP_SLVERR

    # ------------------------------------------------------------------------
    # AXI4-Lite slave, on axi_clk edges only
    # ------------------------------------------------------------------------

    def edge_axi(self, signals, reset, axi_edge, read_result):
        if axi_edge is None or axi_edge and reset is None:
            self.axi_known = False
            return
        if not axi_edge:
            return
        if reset:
            self.axi = axi_reset_state()
            self.axi_known = True
            return
        if not self.axi_known:
            return
        old = self.axi
        new = replace(old)

        # Write
        if old.address_held and old.data_held:
            new.address_held = False
            new.data_held = False
            new.bvalid = 1
            new.bresp = self.write_response(old.address)
        else:
            if signals["s_axi_awvalid"] and old.awready:
                new.address_held = True
                new.address = signals["s_axi_awaddr"] & 0xFF
            if signals["s_axi_wvalid"] and old.wready:
                new.data_held = True
                new.data = signals["s_axi_wdata"] & MASK_32
                new.strobe = signals["s_axi_wstrb"] & 0xF
            if old.bvalid and signals["s_axi_bready"]:
                new.bvalid = 0

        # Read, sampled before the core update of this edge
        if old.read_held:
            new.read_held = False
            new.rvalid = 1
            new.rdata, new.rresp = read_result
        else:
            if signals["s_axi_arvalid"] and old.arready:
                new.read_held = True
                new.read_address = signals["s_axi_araddr"] & 0xFF
            if old.rvalid and signals["s_axi_rready"]:
                new.rvalid = 0

        new.awready = int(not new.address_held and not new.bvalid)
        new.wready = int(not new.data_held and not new.bvalid)
        new.arready = int(not new.read_held and not new.rvalid)
        self.axi = new

    # ------------------------------------------------------------------------
    # Outputs after the edge (None: not defined)
    # ------------------------------------------------------------------------

    def output_reset(self):
        # In test mode the reset follows rst_n, taken as held after the edge
        if self.test_mode:
            return not self.test_rst_n
        if self.reset_q is None:
            return None
        return bool(self.reset_q)

    def outputs(self):
        reset = self.output_reset()
        known = self.core_known
        axi_known = self.axi_known
        axi = self.axi

        # Ready and valid outputs are gated by the internal reset
        def gated(value, defined):
            if reset is None:
                return None
            if reset:
                return 0
            return value if defined else None

        ew_valid = gated(sum(bit << bank for bank, bit in enumerate(self.ew_valid)), known)
        fl_valid = gated(self.fl_valid, known)
        bvalid = gated(axi.bvalid, axi_known)
        rvalid = gated(axi.rvalid, axi_known)
        out = {
            "lk_ready": None if reset is None else int(not reset),
            "axi_phase": self.phase,
            "ew_valid": ew_valid,
            "ew_ptag": [self.ew_ptag[bank] if ew_valid and ew_valid & (1 << bank) else None
                        for bank in range(BANKS)],
            "ew_value": [self.ew_value[bank] if ew_valid and ew_valid & (1 << bank) else None
                         for bank in range(BANKS)],
            "fl_valid": fl_valid,
            "fl_rob": self.fl_rob if fl_valid else None,
            "s_axi_awready": gated(axi.awready, axi_known),
            "s_axi_wready": gated(axi.wready, axi_known),
            "s_axi_bvalid": bvalid,
            "s_axi_bresp": axi.bresp if bvalid else None,
            "s_axi_arready": gated(axi.arready, axi_known),
            "s_axi_rvalid": rvalid,
            "s_axi_rdata": axi.rdata if rvalid else None,
            "s_axi_rresp": axi.rresp if rvalid else None,
        }
        return out
