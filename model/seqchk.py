# ============================================================================
# seqchk.py
# Per-flow SEQ_ID checker with a 16-entry window
# ============================================================================

WINDOW = 16
COUNT_MAX = 0xFFFF


class SeqChecker:
    def __init__(self):
        self.clear()

    def clear(self):
        self.expected = 0
        self.synced = False
        self.window = 0
        self.loss = 0
        self.dup = 0
        self.reorder = 0

    def receive(self, seq_id):
        """Apply one good analyzed frame."""
        seq_id &= 0xFFFF
        if not self.synced:
            self.expected = (seq_id + 1) & 0xFFFF
            self.window = 1
            self.synced = True
            return

        diff = (seq_id - self.expected) & 0xFFFF
        if diff >= 0x8000:
            diff -= 0x10000

        if diff == 0:
            self.expected = (seq_id + 1) & 0xFFFF
            self.window = ((self.window << 1) | 1) & 0xFFFF
        elif diff > 0:
            self.loss = min(self.loss + diff, COUNT_MAX)
            self.expected = (seq_id + 1) & 0xFFFF
            self.window = ((self.window << (diff + 1)) | 1) & 0xFFFF
        else:
            age = -diff - 1
            if age >= WINDOW:
                self.reorder = min(self.reorder + 1, COUNT_MAX)
            elif (self.window >> age) & 1:
                self.dup = min(self.dup + 1, COUNT_MAX)
            else:
                self.reorder = min(self.reorder + 1, COUNT_MAX)
                self.loss = max(self.loss - 1, 0)
                self.window |= 1 << age

    def exp_register(self):
        """FLOW_EXP_SEQ as read: synced bit above the expected SEQ_ID."""
        return (int(self.synced) << 16) | self.expected
