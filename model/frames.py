# ============================================================================
# frames.py
# Stored pattern frames, stamping and beat packing
# ============================================================================

ETH_ECPRI = 0xAEFE
ETH_ROE = 0xFC3D
ETH_CONFIG = 0x88B5
ETH_VLAN = 0x8100

HDR_UNTAGGED = 22
HDR_TAGGED = 26

FORMAT_ECPRI = 0
FORMAT_ROE = 1

PATTERN_WORDS = 512
FLOWS = 48


# ============================================================================
# Flow layout
# ============================================================================

class Flow:
    def __init__(self, number, start):
        self.number = number
        self.format = number % 2
        self.tagged = 1 if number % 4 >= 2 else 0
        self.beats = 4 if 12 <= number < 16 else 4 + (number * 7) % 9
        self.last_bytes = 1 + (number * 5 + 3) % 16
        self.start = start
        # Identifiers differ from 0x1234 (or 0x34) in one bit, or in two
        # bits, or in all but one, so that no two are equal.
        group = number // 2
        pair = 3 << (group - 16) if 16 <= group < 23 else 0x81
        if self.format == FORMAT_ECPRI:
            self.wire_id = 0x1234 ^ ((1 << group) if group < 16 else pair)
            self.reg_id = self.wire_id
        else:
            if group < 8:
                self.wire_id = 0x34 ^ (1 << group)
            elif group < 16:
                self.wire_id = 0xCB ^ (1 << (group - 8))
            else:
                self.wire_id = 0x34 ^ pair
            # The upper byte is not part of an IEEE 1914.3 match, so it is set
            # to a value that a full 16-bit compare would reject.
            self.reg_id = 0xA500 | self.wire_id

    @property
    def header(self):
        return HDR_TAGGED if self.tagged else HDR_UNTAGGED

    @property
    def length(self):
        return 16 * (self.beats - 1) + self.last_bytes


def flow_layout():
    """Stored frames of all 48 flows that a lane may have.

    Flows 0 to 7 sit in bank 0, flow 8 crosses into bank 1, and the flows
    above 40 wrap past word 511 to word 0.
    """
    flows = []
    word = 100
    for number in range(FLOWS):
        if number == 8:
            word = 252
        flow = Flow(number, word % PATTERN_WORDS)
        flows.append(flow)
        word += flow.beats
    assert word % PATTERN_WORDS <= 100
    assert flows[8].start < 256 < flows[8].start + flows[8].beats
    assert any(f.start + f.beats > PATTERN_WORDS for f in flows)
    return flows


# ============================================================================
# Byte sources
# ============================================================================

class Lcg:
    """32-bit linear congruential generator, repeated exactly in the bench."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF

    def next(self):
        self.state = (self.state * 1664525 + 1013904223) & 0xFFFFFFFF
        return self.state

    def byte(self):
        return (self.next() >> 24) & 0xFF


def put16(frame, offset, value):
    frame[offset] = (value >> 8) & 0xFF
    frame[offset + 1] = value & 0xFF


def get16(frame, offset):
    return (frame[offset] << 8) | frame[offset + 1]


# ============================================================================
# Stored frame
# ============================================================================

def stored_frame(flow):
    """Bytes of a flow's frame as held in the pattern memory."""
    rng = Lcg(0x5EED0000 + flow.number)
    frame = [rng.byte() for _ in range(flow.length)]
    frame[0:6] = [0x02, 0xFE, 0x00, 0x10, 0x00, flow.number]
    frame[6:12] = [0x02, 0xFE, 0x00, 0x20, 0x00, flow.number]
    offset = 12
    if flow.tagged:
        put16(frame, 12, ETH_VLAN)
        put16(frame, 14, 0x0064 + flow.number)
        offset = 16
    if flow.format == FORMAT_ECPRI:
        put16(frame, offset, ETH_ECPRI)
        frame[offset + 2] = 0x10
        frame[offset + 3] = 0x00
        put16(frame, offset + 4, flow.length - offset - 6)
        put16(frame, offset + 6, flow.wire_id)
    else:
        put16(frame, offset, ETH_ROE)
        frame[offset + 2] = 0x08
        frame[offset + 3] = flow.wire_id
        put16(frame, offset + 4, flow.length - offset - 6)
        put16(frame, offset + 6, 0x8000 | flow.number)
    return frame


def pattern_image(flows):
    """The 512 pattern words, filler words from a fixed generator."""
    rng = Lcg(0xF111F111)
    image = [[rng.byte() for _ in range(16)] for _ in range(PATTERN_WORDS)]
    for flow in flows:
        frame = stored_frame(flow)
        for k in range(flow.beats):
            chunk = frame[16 * k:16 * k + 16]
            image[(flow.start + k) % PATTERN_WORDS][:len(chunk)] = chunk
    return image


def word_hex(word):
    """A 16-byte word as 32 hex digits, byte 0 in the lowest bits."""
    return "".join("%02x" % b for b in reversed(word))


# ============================================================================
# Transmit stamping and loop changes
# ============================================================================

def stamp(frame, header, seq_id, seconds, nanoseconds):
    out = list(frame)
    put16(out, header - 2, seq_id & 0xFFFF)
    put16(out, header, seconds & 0xFFFF)
    put16(out, header + 2, (nanoseconds >> 16) & 0xFFFF)
    put16(out, header + 4, nanoseconds & 0xFFFF)
    return out


def add_tag(frame, vlan_id):
    return frame[:12] + [0x81, 0x00, (vlan_id >> 8) & 0xFF, vlan_id & 0xFF] + frame[12:]


def remove_tag(frame):
    assert get16(frame, 12) == ETH_VLAN
    return frame[:12] + frame[16:]


def beats(frame):
    """(bytes, keep mask, last) per beat."""
    out = []
    count = (len(frame) + 15) // 16
    for k in range(count):
        chunk = frame[16 * k:16 * k + 16]
        keep = (1 << len(chunk)) - 1
        out.append((chunk, keep, k == count - 1))
    return out
