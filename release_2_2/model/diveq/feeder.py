# ============================================================================
# feeder.py : deskew FIFOs and the feeder of one carrier
# ============================================================================

from .decision import StimulusError

FIFO_DEPTH = 512
WRITE_LATENCY = 4

# A port B read takes two edges, and the first read of a symbol comes two
# edges after the write that completes it, so a word may be written again
# only from the fifth edge after that write. At three cycles a sample this
# holds for delays up to 509. A sample sets the overrun flag when W - R,
# counted with the sample in the cycle in which the top counts it, is 511
# or more.
MAX_DELAY = FIFO_DEPTH - 3
OVERRUN_FILL = FIFO_DEPTH - 1

# The model counts a sample at its stamp against the pointers of the symbols
# sent so far. The top counts it two cycles later, so a sample stamped up to
# this many cycles before a send may already meet the advanced pointer there,
# two words lower. Such a sample must not decide the flag.
POINTER_LEAD = 3


class Feeder:
    """Pointers and data are exact; the cycle at which a symbol leaves is an estimate."""

    def __init__(self, delays, params, release_cycle):
        self.params = params
        self.samples = ([], [])
        self.write_cycles = ([], [])
        self.delays = list(delays)
        self.slips = 0
        self.pointers = [0, 0]
        self._load_pointers()
        self.started = False
        self.start_cycle = release_cycle + params.feed_start + WRITE_LATENCY
        self.last_send = None
        self.overrun = [False, False]
        self.peak_occupancy = [0, 0]
        self.recent_writes = ([], [])
        self.pending_delays = [None, None]

    def _load_pointers(self):
        common = max(self.delays)
        self.pointers = [common - delay + self.slips for delay in self.delays]

    # ------------------------------------------------------------------------
    # FIFO writes
    # ------------------------------------------------------------------------

    def write(self, antenna, sample, cycle):
        occupancy = len(self.samples[antenna]) - self.pointers[antenna]
        if occupancy >= OVERRUN_FILL:
            self.overrun[antenna] = True
        self.peak_occupancy[antenna] = max(self.peak_occupancy[antenna], occupancy + 1)
        self.recent_writes[antenna].append((cycle, occupancy))
        del self.recent_writes[antenna][:-POINTER_LEAD - 1]
        self.samples[antenna].append(sample)
        self.write_cycles[antenna].append(cycle + WRITE_LATENCY)

    # ------------------------------------------------------------------------
    # Pointer changes
    # ------------------------------------------------------------------------

    def slip(self):
        self.slips += 1
        self.pointers = [pointer + 1 for pointer in self.pointers]

    def load_delay(self, antenna, delay):
        """Delay taken before the first symbol after core reset."""
        self.delays[antenna] = delay
        self._load_pointers()

    def change_delay(self, antenna, delay):
        pointer = self.pointers[antenna] + self.delays[antenna] - delay
        if pointer < 0 or len(self.samples[antenna]) - pointer > FIFO_DEPTH:
            raise ValueError("new delay points outside the samples held in the FIFO")
        self.pointers[antenna] = pointer
        self.delays[antenna] = delay

    # ------------------------------------------------------------------------
    # Symbols
    # ------------------------------------------------------------------------

    def ready_cycle(self):
        latest = self.start_cycle
        for antenna in (0, 1):
            pointer = self.pointers[antenna]
            if len(self.samples[antenna]) < pointer + 2:
                return None
            latest = max(latest, self.write_cycles[antenna][pointer + 1] + 1)
        if self.last_send is not None:
            latest = max(latest, self.last_send + self.params.steps)
        return latest

    def take(self, cycle):
        for antenna in (0, 1):
            for written, occupancy in self.recent_writes[antenna]:
                if cycle - written <= POINTER_LEAD and occupancy - 2 < OVERRUN_FILL <= occupancy:
                    raise StimulusError(f"sample of cycle {written} at a fill of {occupancy} words "
                                        f"next to the symbol sent at cycle {cycle}")
        pairs = []
        for antenna in (0, 1):
            pointer = self.pointers[antenna]
            pairs.append((self.samples[antenna][pointer], self.samples[antenna][pointer + 1]))
            self.pointers[antenna] += 2
        self.started = True
        self.last_send = cycle
        return pairs
