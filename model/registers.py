# Register responses and events

OKAY = 0
SLVERR = 2

LANES = 4
GROUPS = 2
EVENT_BITS = 14
EVENT_MASK = (1 << EVENT_BITS) - 1
DESKEW_OVERFLOW_SHIFT = 4
LOCK_LOST_SHIFT = 8
REALIGNED_SHIFT = 12


def realigned(aligned, aligned_before):
    return aligned & ~aligned_before & ((1 << GROUPS) - 1)


def set_terms(fifo_overflow=0, deskew_overflow=0, lock_lost=0, realign=0):
    return (fifo_overflow
            | deskew_overflow << DESKEW_OVERFLOW_SHIFT
            | lock_lost << LOCK_LOST_SHIFT
            | realign << REALIGNED_SHIFT)


def next_events(current, set_bits, write_data=None, reset=False):
    if reset:
        return 0

    # Clear with the write, then set, so that an event wins
    if write_data is not None:
        current &= ~write_data
    return (current | set_bits) & EVENT_MASK


class EventRegister:
    def __init__(self):
        self.value = 0
        self.aligned_before = 0

    def clock(self, aligned=0, write_data=None, reset=False, **events):
        # Take STATUS[5:4] and the lane events of this cycle
        set_bits = set_terms(realign=realigned(aligned, self.aligned_before), **events)
        self.value = next_events(self.value, set_bits, write_data, reset)
        self.aligned_before = 0 if reset else aligned
        return self.value
