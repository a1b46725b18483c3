# ============================================================================
# feeder.py : deskew FIFOs and the feeder of one carrier
# ============================================================================

from bisect import bisect_left, bisect_right

from .decision import StimulusError

FIFO_DEPTH = 512
WRITE_LATENCY = 4

# A sample taken at the west port at the edge of its stamp is counted at the
# second edge after it.
COUNT_LATENCY = 2

# The start's edges are counted from the first edge out of reset, the fifth
# after the release, and the start may come from edge FEED_START + 1.
START_LATENCY = 4

# The start is also found with its earliest edge moved by up to this many
# edges either way, and must keep its first pair for START_GUARD of them.
MARGIN_EDGES = 3
START_GUARD = 1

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

# A delay written in traffic moves the pointer some symbols apart in the model
# and in the top, and the start's phase sets how late every read comes at
# full rate. A branch so moved leaves its flag open where its fill comes this
# near to the limit.
ROUGH_FILL = 6


class Feeder:
    """Pointers and data are exact; the cycle at which a symbol leaves is an estimate."""

    def __init__(self, delays, params, release_cycle):
        self.params = params
        self.samples = ([], [])
        self.stamps = ([], [])
        self.write_cycles = ([], [])
        self.delays = list(delays)
        self.slips = 0
        self.early_slips = 0
        self.pointers = [0, 0]
        self._load_pointers()
        self.started = False
        self.start_cycle = release_cycle + params.feed_start + START_LATENCY
        self.settle = None
        self.skipped = 0
        self.start_margin = None
        self.completed = None
        self.last_send = None
        self.overrun = [False, False]
        self.rough = [False, False]
        self.overrun_open = [False, False]
        self.peak_occupancy = [0, 0]
        self.recent_writes = ([], [])
        self.pending_delays = [None, None]

    def _load_pointers(self):
        common = max(self.delays)
        self.pointers = [common - delay + self.slips for delay in self.delays]

    # ------------------------------------------------------------------------
    # Start
    # ------------------------------------------------------------------------

    def complete(self, edge):
        """Samples past B counted on the later branch up to and including the edge."""
        return min(bisect_right(self.stamps[a], edge - COUNT_LATENCY) - self.pointers[a]
                   for a in (0, 1))

    def start_edge(self, earliest):
        """First edge from earliest on at which a sample counted completes a new
        pair on the later branch, or None while the samples so far hold none."""
        for a in (0, 1):
            if len(self.stamps[a]) < self.pointers[a] + 2:
                return None
            earliest = max(earliest, self.stamps[a][self.pointers[a] + 1] + COUNT_LATENCY)
        edges = set()
        for a in (0, 1):
            first = bisect_left(self.stamps[a], earliest - COUNT_LATENCY)
            edges.update(stamp + COUNT_LATENCY for stamp in self.stamps[a][first:first + 16])
        for edge in sorted(edges):
            pairs = self.complete(edge)
            if pairs % 2 == 0 and self.complete(edge - 1) < pairs:
                return edge
        return None

    def skip(self, edge):
        """Words skipped on both branches by a start at the edge: the pair just
        completed comes first."""
        return self.complete(edge) - 2

    def margin(self, edge):
        """Edges by which the earliest start may move either way and keep the
        first pair."""
        skip = self.skip(edge)
        for distance in range(1, MARGIN_EDGES + 1):
            for earliest in (self.start_cycle - distance, self.start_cycle + distance):
                other = self.start_edge(earliest)
                if other is None or self.skip(other) != skip:
                    return distance - 1
        return MARGIN_EDGES

    def start(self, cycle):
        if self.settle is not None and cycle <= self.settle:
            raise StimulusError(f"feeder start at cycle {cycle} meets the copy of a delay")
        skip = self.skip(cycle)
        self.start_margin = self.margin(cycle)
        if self.start_margin < START_GUARD:
            raise StimulusError(f"feeder start at cycle {cycle} skips {skip} words, and another "
                                f"number {self.start_margin + 1} edges away")
        self.pointers = [pointer + skip for pointer in self.pointers]
        self.skipped = skip

    # ------------------------------------------------------------------------
    # FIFO writes
    # ------------------------------------------------------------------------

    def write(self, antenna, sample, cycle):
        occupancy = len(self.samples[antenna]) - self.pointers[antenna]
        if occupancy >= OVERRUN_FILL:
            self.overrun[antenna] = True
        if self.rough[antenna] and abs(occupancy - OVERRUN_FILL) <= ROUGH_FILL:
            self.overrun_open[antenna] = True
        self.peak_occupancy[antenna] = max(self.peak_occupancy[antenna], occupancy + 1)
        self.recent_writes[antenna].append((cycle, occupancy))
        del self.recent_writes[antenna][:-POINTER_LEAD - 1]
        self.samples[antenna].append(sample)
        self.stamps[antenna].append(cycle)
        self.write_cycles[antenna].append(cycle + WRITE_LATENCY)

    # ------------------------------------------------------------------------
    # Pointer changes
    # ------------------------------------------------------------------------

    def slip(self):
        """A slip before the start is applied after the first symbol."""
        if not self.started:
            self.early_slips += 1
            return
        self.slips += 1
        self.pointers = [pointer + 1 for pointer in self.pointers]

    def load_delay(self, antenna, delay, settle=None):
        """Delay taken before the first symbol after core reset. The start must
        not come by the settle cycle, by which the copy has taken the delay."""
        self.delays[antenna] = delay
        self._load_pointers()
        if settle is not None:
            self.settle = max(self.settle or settle, settle)

    def change_delay(self, antenna, delay):
        pointer = self.pointers[antenna] + self.delays[antenna] - delay
        depth = 0 if self.rough[antenna] else len(self.samples[antenna]) - pointer
        if pointer < 0 or depth > FIFO_DEPTH:
            raise ValueError("new delay points outside the samples held in the FIFO")
        self.pointers[antenna] = pointer
        self.delays[antenna] = delay

    # ------------------------------------------------------------------------
    # Symbols
    # ------------------------------------------------------------------------

    def ready_cycle(self):
        if not self.started:
            return self.start_edge(self.start_cycle)
        latest = 0
        for antenna in (0, 1):
            pointer = self.pointers[antenna]
            if len(self.samples[antenna]) < pointer + 2:
                return None
            latest = max(latest, self.write_cycles[antenna][pointer + 1] + 1)
        if self.last_send is not None:
            latest = max(latest, self.last_send + self.params.steps)
        return latest

    def take(self, cycle):
        if not self.started:
            self.start(cycle)
        for antenna in (0, 1):
            for written, occupancy in self.recent_writes[antenna]:
                if self.rough[antenna]:
                    continue
                if cycle - written <= POINTER_LEAD and occupancy - 2 < OVERRUN_FILL <= occupancy:
                    raise StimulusError(f"sample of cycle {written} at a fill of {occupancy} words "
                                        f"next to the symbol sent at cycle {cycle}")
        pairs = []
        stamps = []
        for antenna in (0, 1):
            pointer = self.pointers[antenna]
            pairs.append((self.samples[antenna][pointer], self.samples[antenna][pointer + 1]))
            stamps.append(self.write_cycles[antenna][pointer + 1] - WRITE_LATENCY)
            self.pointers[antenna] += 2
        # stamp of the sample that completed the pair on both branches
        self.completed = max(stamps)
        if not self.started:
            self.started = True
            for _ in range(self.early_slips):
                self.slip()
        self.started = True
        self.last_send = cycle
        return pairs
