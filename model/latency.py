# ============================================================================
# latency.py
# Launch times, transmit-time table and latency bins
# ============================================================================

NS_PER_SECOND = 1_000_000_000
SECONDS_MASK = 0xFFFFFFFF


# ============================================================================
# Schedule
# ============================================================================

def normalize(seconds, nanoseconds):
    """Carry or borrow nanoseconds into the 32-bit schedule seconds."""
    while nanoseconds >= NS_PER_SECOND:
        nanoseconds -= NS_PER_SECOND
        seconds += 1
    while nanoseconds < 0:
        nanoseconds += NS_PER_SECOND
        seconds -= 1
    return seconds & SECONDS_MASK, nanoseconds


def signed28(value):
    value &= 0xFFFFFFF
    return value - (1 << 28) if value & (1 << 27) else value


def launch_times(nominal, period, profile, base, length, frames):
    """Effective launch time (seconds, ns) of each of a flow's first frames.

    The nominal time advances by the period alone, so an offset never moves
    a later frame.
    """
    seconds, nanoseconds = nominal
    out = []
    for k in range(frames):
        offset = signed28(profile[base + k % length]) if length else 0
        out.append(normalize(seconds, nanoseconds + offset))
        seconds, nanoseconds = normalize(seconds, nanoseconds + period)
    return out


# ============================================================================
# Transmit-time table
# ============================================================================

def table_address(base, log2_window, seq_id):
    return (base + (seq_id & ((1 << log2_window) - 1))) & 0xFF


def table_entry(seq_id, seconds, nanoseconds):
    return ((seq_id & 0xFFFF) << 48) | ((seconds & 0xFFFF) << 32) | (nanoseconds & 0xFFFFFFFF)


class TxTable:
    def __init__(self):
        self.words = {}

    def write(self, base, log2_window, seq_id, seconds, nanoseconds):
        address = table_address(base, log2_window, seq_id)
        self.words[address] = table_entry(seq_id, seconds, nanoseconds)

    def lookup(self, base, log2_window, seq_id):
        """The stored entry on a tag hit, else None (unwritten words miss)."""
        word = self.words.get(table_address(base, log2_window, seq_id))
        if word is None or (word >> 48) != (seq_id & 0xFFFF):
            return None
        return word


# ============================================================================
# Binning
# ============================================================================

def latency_ns(rx_seconds, rx_ns, entry):
    """Latency from a 16-bit seconds stamp, or None when 2 s or more apart."""
    tx_seconds = (entry >> 32) & 0xFFFF
    tx_ns = entry & 0xFFFFFFFF
    delta = (rx_seconds - tx_seconds) & 0xFFFF
    if delta >= 2:
        return None
    return delta * NS_PER_SECOND + rx_ns - tx_ns


def latency_bin(latency, offset, shift):
    if latency is None:
        return 255
    value = latency - offset
    if value < 0:
        return 0
    return min(value >> shift, 255)
