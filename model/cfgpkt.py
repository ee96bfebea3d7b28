# ============================================================================
# cfgpkt.py
# Configuration packets and response frames
# ============================================================================

ETH_CONFIG = 0x88B5
BEAT_BYTES = 16
MAX_RECORDS = 8

OP_NOP = 0x00
OP_READ = 0x01
OP_WRITE = 0x02

TGT_STATS = 4
TGT_MBIST = 5
TGT_DECODER = 6

ST_OK = 0
ST_ERROR = 1
ST_BUSY = 2
ST_NORESP = 3

DEC_PACKETS = 0x0
DEC_DROPPED = 0x1
DEC_OVERFLOW = 0x2
DEC_BAD_FCS = 0x3


class Beat:
    """One stream beat: tdata as an integer, byte k at bits 8k+7..8k."""

    def __init__(self, data=0, keep=0xFFFF, last=False, user=False):
        self.data = data
        self.keep = keep
        self.last = last
        self.user = user

    def byte(self, index):
        return (self.data >> (8 * index)) & 0xFF

    def __eq__(self, other):
        return (self.data, self.keep, self.last, self.user) == \
            (other.data, other.keep, other.last, other.user)

    def __repr__(self):
        return "Beat(%032x, %04x, last=%d, user=%d)" % (
            self.data, self.keep, self.last, self.user)


class Record:
    def __init__(self, opcode, target, addr=0, data=0):
        self.opcode = opcode
        self.target = target
        self.addr = addr
        self.data = data

    def __repr__(self):
        return "Record(op=%02x, tgt=%d, addr=%04x, data=%08x)" % (
            self.opcode, self.target, self.addr, self.data)


def read(target, addr):
    return Record(OP_READ, target, addr)


def write(target, addr, data):
    return Record(OP_WRITE, target, addr, data)


def nop(target=0):
    return Record(OP_NOP, target)


# ----------------------------------------------------------------------------
# Byte helpers
# ----------------------------------------------------------------------------

def be_bytes(value, count):
    return [(value >> (8 * (count - 1 - i))) & 0xFF for i in range(count)]


def be_value(data):
    value = 0
    for byte in data:
        value = (value << 8) | byte
    return value


def bytes_to_beats(frame, last_keep=None):
    """Cut a byte list into beats. last_keep overrides the last beat's tkeep."""
    beats = []
    for start in range(0, len(frame), BEAT_BYTES):
        chunk = frame[start:start + BEAT_BYTES]
        data = 0
        for index, byte in enumerate(chunk):
            data |= byte << (8 * index)
        beats.append(Beat(data, (1 << len(chunk)) - 1))
    beats[-1].last = True
    if last_keep is not None:
        beats[-1].keep = last_keep
        mask = 0
        for index in range(BEAT_BYTES):
            if last_keep >> index & 1:
                mask |= 0xFF << (8 * index)
        beats[-1].data &= mask
    return beats


def beats_to_bytes(beats):
    """Bytes of every beat in order; a byte outside tkeep is None."""
    frame = []
    for beat in beats:
        for index in range(BEAT_BYTES):
            frame.append(beat.byte(index) if beat.keep >> index & 1 else None)
    return frame


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

def header_bytes(dst, src, tag):
    return be_bytes(dst, 6) + be_bytes(src, 6) + be_bytes(ETH_CONFIG, 2) + be_bytes(tag, 2)


def record_bytes(record, filler=0):
    return ([record.opcode & 0xFF, record.target & 0xFF] + be_bytes(record.addr, 2) +
            be_bytes(record.data, 4) + be_bytes(filler, 8))


def build_packet(dst, src, tag, records, bad_fcs=False, last_keep=None, filler=0):
    """Configuration packet beats. filler goes into the ignored bytes 8..15."""
    frame = header_bytes(dst, src, tag)
    for record in records:
        frame += record_bytes(record, filler)
    beats = bytes_to_beats(frame, last_keep)
    beats[-1].user = bad_fcs
    return beats


def parse_packet(beats):
    """Return (dst, src, tag, records, dropped) as the decoder sees them.

    A record executes only if its bytes 0..7 are present. Records after the
    eighth are dropped and counted.
    """
    header = [beats[0].byte(i) for i in range(BEAT_BYTES)]
    dst = be_value(header[0:6])
    src = be_value(header[6:12])
    tag = be_value(header[14:16])
    records = []
    dropped = 0
    for beat in beats[1:]:
        if beat.keep & 0xFF != 0xFF:
            continue
        if len(records) == MAX_RECORDS:
            dropped += 1
            continue
        body = [beat.byte(i) for i in range(8)]
        records.append(Record(body[0], body[1], be_value(body[2:4]), be_value(body[4:8])))
    return dst, src, tag, records, dropped


# ----------------------------------------------------------------------------
# Responses
# ----------------------------------------------------------------------------

def build_response(dst, src, tag, results):
    """results: (record, status, rdata) per executed record, in order.

    dst and src are those of the request; the response swaps them.
    """
    frame = header_bytes(src, dst, tag)
    for record, status, rdata in results:
        if record.opcode != OP_READ:
            rdata = 0
        frame += ([record.opcode & 0xFF, record.target & 0xFF] + be_bytes(record.addr, 2) +
                  be_bytes(rdata, 4) + [status] + [0] * 7)
    return bytes_to_beats(frame)


def parse_response(beats):
    """Return (dst, src, tag, [(opcode, target, addr, rdata, status)])."""
    header = [beats[0].byte(i) for i in range(BEAT_BYTES)]
    entries = []
    for beat in beats[1:]:
        body = [beat.byte(i) for i in range(BEAT_BYTES)]
        entries.append((body[0], body[1], be_value(body[2:4]), be_value(body[4:8]), body[8]))
    return be_value(header[0:6]), be_value(header[6:12]), be_value(header[14:16]), entries


def response_mask(entries, unknown_rdata=()):
    """Per-beat compare masks: rdata of the records listed in unknown_rdata is not compared."""
    masks = [(1 << 128) - 1]
    for position in range(len(entries)):
        mask = (1 << 128) - 1
        if position in unknown_rdata:
            for index in range(4, 8):
                mask &= ~(0xFF << (8 * index))
        masks.append(mask)
    return masks


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

class Decoder:
    """Packet-level decoder: counters and the choice of what executes.

    execute(record) is supplied by the caller and returns (status, rdata)
    for a record whose opcode and target are valid.
    """

    TARGETS = range(0, 7)

    def __init__(self):
        self.packets = 0
        self.dropped = 0
        self.overflow = 0
        self.bad_fcs = 0

    def counter(self, addr):
        values = {DEC_PACKETS: self.packets, DEC_DROPPED: self.dropped,
                  DEC_OVERFLOW: self.overflow, DEC_BAD_FCS: self.bad_fcs}
        return values.get(addr)

    def receive(self, beats, busy, execute):
        """Return the response beats, or None when nothing is sent back."""
        if busy:
            self.dropped = min(self.dropped + 1, 0xFFFFFFFF)
            return None
        if beats[-1].user:
            self.bad_fcs = min(self.bad_fcs + 1, 0xFFFFFFFF)
            return None
        dst, src, tag, records, dropped = parse_packet(beats)
        self.overflow = min(self.overflow + dropped, 0xFFFFFFFF)
        results = []
        for record in records:
            if record.opcode == OP_NOP:
                results.append((record, ST_OK, 0))
            elif record.opcode not in (OP_READ, OP_WRITE) or record.target not in self.TARGETS:
                results.append((record, ST_ERROR, 0))
            elif record.target == TGT_DECODER:
                results.append((record,) + self.access(record))
            else:
                results.append((record,) + execute(record))
        self.packets = min(self.packets + 1, 0xFFFFFFFF)
        return build_response(dst, src, tag, results)

    def access(self, record):
        value = self.counter(record.addr)
        if value is None or record.opcode == OP_WRITE:
            return (ST_ERROR, 0)
        return (ST_OK, value)
