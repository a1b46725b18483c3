# ============================================================================
# counts.py : switch counts of SWITCHES, release 1.1
# ============================================================================

import itertools
from dataclasses import dataclass

COUNT_MAX = 255

# The model places the evaluation of a symbol, not the core edge at which the
# roles swap, so a swap may fall anywhere in this window around the estimate.
SWAP_EARLY = 20
SWAP_LATE = 20

# core edges after the ring edge of word 3 at which a clear may act
CLEAR_EDGES = (5, 6)

COMBINATIONS_MAX = 50_000


class CountError(Exception):
    """The swaps and clears around a read leave too many values open."""


@dataclass
class CountClear:
    """CLEAR bit 1, acting at one core edge from first to last. A clear that meets a
    ring reset may not act at all (maybe)."""
    first: int
    last: int
    maybe: bool = False


@dataclass
class Window:
    kind: int
    low: int
    high: int
    carriers: tuple = ()
    maybe: bool = False


# a clear sorts ahead of a swap in the same cycle, so that swap is counted
CLEAR = 0
SWAP = 1


def overlap(a, b):
    return a.low <= b.high and b.low <= a.high


def counts_at(events, read_edge):
    counts = [0, 0]
    for time, kind, carriers, acts in sorted(events, key=lambda e: (e[0], e[1])):
        if time > read_edge or not acts:
            continue
        if kind == CLEAR:
            counts = [0, 0]
        else:
            for c in carriers:
                counts[c] = min(counts[c] + 1, COUNT_MAX)
    return counts[0] | counts[1] << 8


def read_outcomes(swaps, clears, read_first, read_last):
    """Values that a read of SWITCHES may return when its value is taken at a core
    edge from read_first to read_last. swaps gives the estimated edges of the role
    swaps of each carrier. Swaps of both carriers with one estimate fall in one
    cycle, because their symbols leave the feeders together."""
    groups = {}
    for c, estimates in enumerate(swaps):
        for estimate in estimates:
            groups.setdefault(estimate, []).append(c)
    windows = [Window(SWAP, e - SWAP_EARLY, e + SWAP_LATE, tuple(cs)) for e, cs in groups.items()]
    windows += [Window(CLEAR, k.first, k.last, maybe=k.maybe) for k in clears]
    windows = [w for w in windows if w.low <= read_last]
    read = Window(-1, read_first, read_last)

    # Events before the last clear that surely acts ahead of the read leave
    # no trace.
    sure = [w.low for w in windows if w.kind == CLEAR and not w.maybe and w.high < read.low]
    if sure:
        windows = [w for w in windows if w.high >= max(sure)]

    # Only the order of a swap against a clear, and of an event against the
    # read, changes the value.
    open_windows = []
    for w in windows:
        if w.maybe or w.high >= read.low or any(
                overlap(w, other) and other.kind != w.kind for other in windows):
            open_windows.append(w)
    fixed = [(w.low, w.kind, w.carriers, True) for w in windows if w not in open_windows]
    if not open_windows:
        return {counts_at(fixed, read_last)}

    points = set()
    for w in open_windows + [read]:
        points.update((w.low, w.high))

    def candidates(w):
        times = {t for p in points for t in (p - 1, p, p + 1) if w.low <= t <= w.high}
        return sorted(times | {w.low, w.high})

    choices = [candidates(w) for w in open_windows] + [candidates(read)]
    acting = [(True, False) if w.maybe else (True,) for w in open_windows]
    total = 1
    for options in choices + acting:
        total *= len(options)
    if total > COMBINATIONS_MAX:
        raise CountError(f"{total} orders of the swaps and clears around a read")

    outcomes = set()
    for times in itertools.product(*choices):
        for acts in itertools.product(*acting):
            events = fixed + [(t, w.kind, w.carriers, a)
                              for t, w, a in zip(times, open_windows, acts)]
            outcomes.add(counts_at(events, times[-1]))
    return outcomes
