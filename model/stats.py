# ============================================================================
# stats.py
# Statistics partition reference model
# ============================================================================

LANES = 4
BINS = 256
FLOW_SLOTS = 64
COUNT_MAX = 0xFFFFFFFF
SWEEP_CYCLES = 128

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

STATS_CTRL = 0x0000
STATS_STATUS = 0x0001
HIST_BASE = 0x1000
FLOW_BASE = 0x2000

ST_OK = 0
ST_ERROR = 1
ST_BUSY = 2


def hist_addr(lane, bin_index):
    return HIST_BASE + 256 * lane + bin_index


def frames_addr(lane, flow):
    return FLOW_BASE + 256 * lane + 2 * flow


def samples_addr(lane, flow):
    return FLOW_BASE + 256 * lane + 2 * flow + 1


def decode(addr):
    """Return (kind, lane, index) for an address, or None if unknown."""
    if addr == STATS_CTRL:
        return ("ctrl", None, None)
    if addr == STATS_STATUS:
        return ("status", None, None)
    if HIST_BASE <= addr < HIST_BASE + 256 * LANES:
        offset = addr - HIST_BASE
        return ("hist", offset >> 8, offset & 0xFF)
    if FLOW_BASE <= addr < FLOW_BASE + 256 * LANES:
        offset = addr - FLOW_BASE
        slot = offset & 0xFF
        if slot >= 2 * FLOW_SLOTS:
            return None
        kind = "samples" if slot & 1 else "frames"
        return (kind, offset >> 8, slot >> 1)
    return None


def saturate(value):
    return COUNT_MAX if value > COUNT_MAX else value


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

class Histogram:
    """256 bins of 32 bits, two bins per 64-bit register file word."""

    def __init__(self):
        self.words = [0] * (BINS // 2)

    def bin(self, index):
        word = self.words[index >> 1]
        return (word >> 32) & COUNT_MAX if index & 1 else word & COUNT_MAX

    def add(self, index):
        low = self.bin(index & ~1)
        high = self.bin(index | 1)
        if index & 1:
            high = saturate(high + 1)
        else:
            low = saturate(low + 1)
        self.words[index >> 1] = (high << 32) | low

    def fill(self, word):
        self.words = [word] * len(self.words)


class FlowCounters:
    """Per-flow word {frames[63:32], samples[31:0]}."""

    def __init__(self):
        self.words = [0] * FLOW_SLOTS

    def frames(self, flow):
        return (self.words[flow] >> 32) & COUNT_MAX

    def samples(self, flow):
        return self.words[flow] & COUNT_MAX

    def add(self, flow, count):
        frames = saturate(self.frames(flow) + 1)
        samples = saturate(self.samples(flow) + count)
        self.words[flow] = (frames << 32) | samples

    def fill(self, word):
        self.words = [word] * len(self.words)


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

class Stats:
    """Event-level model of fht_stats.

    Events are applied in cycle order. A sweep zeroes every unit and drops
    the events of the cycles it covers; the caller says which cycles those
    are, because the exact edges belong to the pipeline.
    """

    def __init__(self):
        self.hist = [Histogram() for _ in range(LANES)]
        self.flows = [FlowCounters() for _ in range(LANES)]
        self.sweeping = False

    def reset(self):
        self.sweep()

    def sweep(self):
        for unit in self.hist:
            unit.fill(0)
        for unit in self.flows:
            unit.fill(0)

    def bist_fill(self, background):
        word = (1 << 64) - 1 if background else 0
        for unit in self.hist:
            unit.fill(word)
        for unit in self.flows:
            unit.fill(word)

    def latency_event(self, lane, bin_index):
        if not self.sweeping:
            self.hist[lane].add(bin_index)

    def error_event(self, lane, flow, count):
        if not self.sweeping:
            self.flows[lane].add(flow, count & 0xFFFF)

    def cycle(self, events):
        """events: per lane (lat_valid, bin, err_valid, flow, count)."""
        for lane, (lat_valid, bin_index, err_valid, flow, count) in enumerate(events):
            if lat_valid:
                self.latency_event(lane, bin_index)
            if err_valid:
                self.error_event(lane, flow, count)

    def read(self, addr, bist_sel=False):
        """Return (status, rdata) of a configuration read."""
        field = decode(addr)
        if field is None or field[0] == "ctrl":
            return (ST_ERROR, 0)
        kind, lane, index = field
        if kind == "status":
            return (ST_OK, 1 if self.sweeping else 0)
        if self.sweeping or bist_sel:
            return (ST_BUSY, 0)
        if kind == "hist":
            return (ST_OK, self.hist[lane].bin(index))
        if kind == "frames":
            return (ST_OK, self.flows[lane].frames(index))
        return (ST_OK, self.flows[lane].samples(index))

    def write(self, addr, data, lanes_idle):
        """Return the status of a configuration write."""
        if addr != STATS_CTRL:
            return ST_ERROR
        if data & 1:
            if not lanes_idle or self.sweeping:
                return ST_BUSY
            self.sweep()
        return ST_OK

    def expected_words(self):
        """Every bin, then frames and samples of every flow, lane by lane."""
        words = []
        for lane in range(LANES):
            words.extend(self.hist[lane].bin(b) for b in range(BINS))
        for lane in range(LANES):
            for flow in range(FLOW_SLOTS):
                words.append(self.flows[lane].frames(flow))
                words.append(self.flows[lane].samples(flow))
        return words
