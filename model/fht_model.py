#!/usr/bin/env python3
# ============================================================================
# fht_model.py
# Reference model of the fht_lane partition
# ============================================================================

import sys

import compare
import frames
import latency
from seqchk import SeqChecker

ST_OK = 0
ST_ERROR = 1
ST_BUSY = 2

# ============================================================================
# Register map
# ============================================================================

LANE_CTRL = 0x0000
LANE_STATUS = 0x0001
LAT_OFFSET = 0x0002
LAT_SHIFT = 0x0003
PAT_ADDR = 0x0004
PROF_ADDR = 0x0005
PROF_DATA = 0x0006
PAT_DATA0 = 0x0008
RX_FRAMES = 0x0010
RX_BAD_FCS = 0x0011
RX_UNKNOWN = 0x0012
RX_ALIGN_ERR = 0x0013
TX_FRAMES = 0x0014
TX_RSP_FRAMES = 0x0015
FLOW_BASE = 0x0100

FLOW_CTRL = 0
FLOW_PAT = 1
FLOW_PERIOD = 2
FLOW_NOM_SEC = 3
FLOW_NOM_NS = 4
FLOW_SEQ = 5
FLOW_PROFILE = 6
FLOW_ID = 7
FLOW_TABLE = 8
FLOW_EXP_SEQ = 9
FLOW_LOSS = 10
FLOW_DUP = 11
FLOW_REORDER = 12
FLOW_LAT_MISS = 13

LANE_RW_MASK = {
    LANE_CTRL: 0x1,
    LAT_OFFSET: 0xFFFFFFFF,
    LAT_SHIFT: 0x1F,
    PROF_DATA: 0x0FFFFFFF,
    PAT_DATA0: 0xFFFFFFFF,
    PAT_DATA0 + 1: 0xFFFFFFFF,
    PAT_DATA0 + 2: 0xFFFFFFFF,
    PAT_DATA0 + 3: 0xFFFFFFFF,
}

FLOW_RW_MASK = {
    FLOW_CTRL: 0x7,
    FLOW_PAT: 0xF1FF01FF,
    FLOW_PERIOD: 0x3FFFFFFF,
    FLOW_NOM_SEC: 0xFFFFFFFF,
    FLOW_NOM_NS: 0x3FFFFFFF,
    FLOW_SEQ: 0xFFFF,
    FLOW_PROFILE: 0x7F3F,
    FLOW_ID: 0xFFFF,
    FLOW_TABLE: 0xFFF,
}

COUNTERS = (RX_FRAMES, RX_BAD_FCS, RX_UNKNOWN, RX_ALIGN_ERR, TX_FRAMES, TX_RSP_FRAMES)

COUNT32_MAX = 0xFFFFFFFF
COUNT16_MAX = 0xFFFF


def flow_register(flow, index):
    return FLOW_BASE + 16 * flow + index


class FlowState:
    def __init__(self):
        self.regs = {index: 0 for index in FLOW_RW_MASK}
        self.seq = SeqChecker()
        self.lat_miss = 0

    @property
    def enabled(self):
        return self.regs[FLOW_CTRL] & 1

    @property
    def table_base(self):
        return self.regs[FLOW_TABLE] & 0xFF

    @property
    def table_log2(self):
        return (self.regs[FLOW_TABLE] >> 8) & 0xF


def write_error(index, value):
    """True when a per-flow write value is out of its legal range."""
    if index == FLOW_PAT:
        return not 4 <= (value >> 16) & 0x1FF <= 511
    if index == FLOW_PERIOD:
        return (value & 0x3FFFFFFF) == 0
    if index == FLOW_NOM_NS:
        return (value & 0x3FFFFFFF) >= latency.NS_PER_SECOND
    if index == FLOW_PROFILE:
        return (value & 0x3F) + ((value >> 8) & 0x7F) > 64
    if index == FLOW_TABLE:
        return (value >> 8) & 0xF > 8
    return False


# ============================================================================
# Lane
# ============================================================================

class Lane:
    def __init__(self, flow_count=frames.FLOWS, divert_en=1):
        self.flow_count = flow_count
        self.divert_en = divert_en
        self.layout = frames.flow_layout()
        self.pattern = {}
        self.profile = {}
        self.table = latency.TxTable()
        self.reset()

    def reset(self):
        """Register and counter state after rst_n; SRAM contents are kept."""
        self.lane = {address: 0 for address in LANE_RW_MASK}
        self.counters = {address: 0 for address in COUNTERS}
        self.flows = [FlowState() for _ in range(self.flow_count)]
        self.lane_lock = 0

    @property
    def enabled(self):
        return self.lane[LANE_CTRL] & 1

    def count(self, address):
        self.counters[address] = min(self.counters[address] + 1, COUNT32_MAX)

    # Configuration access ---------------------------------------------------

    def access(self, write, address, data=0):
        """(status, read data) of one configuration request."""
        if address in LANE_RW_MASK:
            if not write:
                return ST_OK, self.lane[address]
            if address == LANE_CTRL and (data & 1) and self.lane_lock:
                return ST_BUSY, 0
            self.lane[address] = data & LANE_RW_MASK[address]
            return ST_OK, 0

        if address == LANE_STATUS:
            if write:
                return ST_ERROR, 0
            drained = 0 if self.enabled else 1
            return ST_OK, (self.lane_lock << 2) | (drained << 1) | self.enabled

        if address in (PAT_ADDR, PROF_ADDR):
            if not write:
                return None
            if self.lane_lock:
                return ST_BUSY, 0
            if self.enabled:
                return ST_ERROR, 0
            if address == PAT_ADDR:
                word = 0
                for i in range(4):
                    word |= self.lane[PAT_DATA0 + i] << (32 * i)
                self.pattern[data & 0x1FF] = word
            else:
                self.profile[data & 0x3F] = self.lane[PROF_DATA]
            return ST_OK, 0

        if address in COUNTERS:
            if write:
                return ST_ERROR, 0
            return ST_OK, self.counters[address]

        offset = address - FLOW_BASE
        if 0 <= offset < 16 * self.flow_count and offset % 16 <= FLOW_LAT_MISS:
            return self.flow_access(write, offset // 16, offset % 16, data)
        return ST_ERROR, 0

    def flow_access(self, write, number, index, data):
        flow = self.flows[number]
        if index in FLOW_RW_MASK:
            if not write:
                return ST_OK, flow.regs[index]
            if index != FLOW_CTRL and flow.enabled:
                return ST_ERROR, 0
            # Enabling a flow reads its profile entry, which BIST may own.
            if index == FLOW_CTRL and (data & 1) and self.lane_lock:
                return ST_BUSY, 0
            if write_error(index, data):
                return ST_ERROR, 0
            if index == FLOW_CTRL and (data & 1) and not flow.enabled:
                flow.seq.clear()
                flow.lat_miss = 0
            flow.regs[index] = data & FLOW_RW_MASK[index]
            return ST_OK, 0
        if write:
            return ST_ERROR, 0
        value = {
            FLOW_EXP_SEQ: flow.seq.exp_register(),
            FLOW_LOSS: flow.seq.loss,
            FLOW_DUP: flow.seq.dup,
            FLOW_REORDER: flow.seq.reorder,
            FLOW_LAT_MISS: flow.lat_miss,
        }[index]
        return ST_OK, value

    # Transmit ---------------------------------------------------------------

    def launch(self, number, seconds, nanoseconds):
        """Stamped bytes of a flow's next frame, accepted at the given ToD."""
        flow = self.flows[number]
        stored = frames.stored_frame(self.layout[number])
        seq_id = flow.regs[FLOW_SEQ]
        sent = frames.stamp(stored, self.layout[number].header, seq_id, seconds, nanoseconds)
        self.table.write(flow.table_base, flow.table_log2, seq_id, seconds, nanoseconds)
        flow.regs[FLOW_SEQ] = (seq_id + 1) & 0xFFFF
        self.count(TX_FRAMES)
        return sent

    # Receive ----------------------------------------------------------------

    def receive(self, frame, bad_fcs, seconds, nanoseconds):
        """Counters and events of one received frame.

        Returns (kind, error event, latency event); an error event is
        (flow, count) and a latency event is a bin.
        """
        enabled = [f.enabled for f in self.flows]
        ids = [f.regs[FLOW_ID] for f in self.flows]
        kind, flow = compare.classify(frame, self.layout[:self.flow_count], enabled,
                                      self.enabled, self.divert_en, ids)
        self.count(RX_FRAMES)
        if bad_fcs:
            self.count(RX_BAD_FCS)
        if kind == compare.KIND_UNKNOWN:
            self.count(RX_UNKNOWN)
        if kind == compare.KIND_ALIGN:
            self.count(RX_ALIGN_ERR)
        if kind != compare.KIND_ANALYZED or bad_fcs:
            return kind, None, None

        state = self.flows[flow.number]
        stored = frames.stored_frame(flow)
        errors = compare.mismatches(frame, stored, flow.header)
        _, header = compare.parse(frame)
        seq_id = frames.get16(frame, header - 2)
        state.seq.receive(seq_id)

        entry = self.table.lookup(state.table_base, state.table_log2, seq_id)
        lat_event = None
        if entry is None:
            state.lat_miss = min(state.lat_miss + 1, COUNT16_MAX)
        else:
            value = latency.latency_ns(seconds, nanoseconds, entry)
            lat_event = latency.latency_bin(value, self.lane[LAT_OFFSET], self.lane[LAT_SHIFT])
        return kind, (flow.number, errors), lat_event


# ============================================================================
# Self-check
# ============================================================================

def configure(lane, number, seq_id=0, table=(0, 8)):
    layout = lane.layout[number]
    lane.access(1, flow_register(number, FLOW_PAT),
                layout.start | (layout.beats << 16) | ((layout.last_bytes - 1) << 28))
    lane.access(1, flow_register(number, FLOW_ID), layout.reg_id)
    lane.access(1, flow_register(number, FLOW_SEQ), seq_id)
    lane.access(1, flow_register(number, FLOW_TABLE), table[0] | (table[1] << 8))
    lane.access(1, flow_register(number, FLOW_CTRL),
                1 | (layout.format << 1) | (layout.tagged << 2))


def self_check():
    lane = Lane()
    checks = 0
    for number in range(frames.FLOWS):
        configure(lane, number, table=(8 * number % 256, 3))
    lane.access(1, LANE_CTRL, 1)

    # Loopback of every flow, with a tag added where it is not stored
    for number, layout in enumerate(lane.layout):
        sent = lane.launch(number, 7, 999_999_990)
        kind, error, bin_ = lane.receive(sent, 0, 8, 10)
        assert kind == compare.KIND_ANALYZED and error == (number, 0), (number, error)
        assert bin_ == 20
        if not layout.tagged:
            tagged = frames.add_tag(sent, 5)
            kind, error, _ = lane.receive(tagged, 0, 8, 10)
            assert error == (number, 0)
            damaged = list(tagged)
            damaged[layout.header + 4 + 6] ^= 0x40
            kind, error, _ = lane.receive(damaged, 0, 8, 10)
            assert error == (number, 1)
        else:
            stripped = frames.remove_tag(sent)
            kind, error, _ = lane.receive(stripped, 0, 8, 10)
            assert kind == compare.KIND_ALIGN and error is None
        checks += 1

    # Window rules
    checker = SeqChecker()
    for seq_id in (5, 6, 7, 6):
        checker.receive(seq_id)
    assert (checker.dup, checker.loss, checker.reorder) == (1, 0, 0)
    checker = SeqChecker()
    for seq_id in (5, 7):
        checker.receive(seq_id)
    assert checker.loss == 1
    checker.receive(6)
    assert (checker.loss, checker.reorder) == (0, 1)
    checker = SeqChecker()
    for seq_id in (0xFFFE, 0xFFFF, 0, 20, 3):
        checker.receive(seq_id)
    assert (checker.expected, checker.loss, checker.reorder) == (21, 19, 1)
    checks += 3

    # Launch times hold their nominal grid
    times = latency.launch_times((1, 999_999_900), 50, {0: 20, 1: 0}, 0, 2, 6)
    assert times[2] == (2, 20) and times[3] == (2, 50)
    checks += 1
    return checks


if __name__ == "__main__":
    count = self_check()
    print("%d passed, 0 failed" % count)
    sys.exit(0)
