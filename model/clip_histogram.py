"""Bit-exact model of one clip histogram, cycle by cycle at its ports."""

BINS = 256
FULL_COUNT = (1 << 32) - 1


def sample_bin(sample):
    """Top eight bits of the offset-binary form of a 10-bit two's complement sample."""
    return ((sample & 0x3FF) >> 2) ^ 0x80


class ClipHistogram:
    """Call step() once per core clock cycle with the port values of that cycle.

    Updates and clear writes take effect in the order they enter the pipeline,
    which is what the forwarding in the RTL guarantees. A table read returns the
    counts after every operation that entered two or more cycles before the read
    reached port A, and read_ack follows that cycle by three cycles.
    """

    def __init__(self):
        self.counts = [0] * BINS
        self.clear_active = False
        self.clear_bin = 0
        self.read_pending = False
        self.pending_bin = 0
        self.in_flight = []
        self.reads = []
        self.cycle = 0

    def busy(self):
        return self.clear_active or any(kind == "clear" for kind, _ in self.in_flight)

    def step(self, enable=0, sample_valid=0, sample=0, clear_request=0, read_request=0, read_bin=0):
        acks = []
        update = bool(enable and sample_valid)
        clear_issue = self.clear_active and not update
        read_wanted = read_request or self.read_pending
        wanted_bin = self.pending_bin if self.read_pending else read_bin
        read_issue = read_wanted and not update

        # a read at port A sees every op that entered two or more cycles earlier
        self._retire(keep=1)
        if read_issue:
            acks.append((self.cycle + 3, self.counts[wanted_bin]))

        if update:
            self.in_flight.append(("update", sample_bin(sample)))
        elif clear_issue:
            self.in_flight.append(("clear", self.clear_bin))
        else:
            self.in_flight.append((None, 0))

        if read_request and update:
            self.read_pending = True
            self.pending_bin = read_bin
        elif read_issue:
            self.read_pending = False

        if clear_request:
            self.clear_active = True
            self.clear_bin = 0
        elif clear_issue:
            if self.clear_bin == BINS - 1:
                self.clear_active = False
            self.clear_bin = (self.clear_bin + 1) % BINS

        self.reads.extend(acks)
        self.cycle += 1

    def _retire(self, keep):
        while len(self.in_flight) > keep:
            kind, index = self.in_flight.pop(0)
            if kind == "update":
                self.counts[index] = min(FULL_COUNT, self.counts[index] + 1)
            elif kind == "clear":
                self.counts[index] = 0

    def drain(self):
        self._retire(keep=0)
        return list(self.counts)
