# ============================================================================
# params.py : design parameters shared with the RTL
# ============================================================================

from dataclasses import dataclass

TAPS = 18
CENTRE_TAP = 8
UNITY_TAP = 1024
SLOTS = 8

# ----------------------------------------------------------------------------
# Latency table
# ----------------------------------------------------------------------------

# decision loop, cycles per register stage after the filter output register
LOOP_STAGES = (
    ("combiner input register", 1),
    ("combiner product register", 1),
    ("combiner sum register", 1),
    ("combiner round and saturate register", 1),
    ("slicer decision register", 1),
    ("slice decision input register", 1),
    ("error register", 1),
)
LOOP_LIMIT = 13

# cycles from step 0 of a round to the filter output register
FILTER_DEPTH = 10

# A round takes the sign of its gradient symbol two cycles before it starts.
SIGN_LEAD = 2

# switch evaluation path, edges after the filter output register: the
# symbol leaves the east port at EAST_EDGE and its evaluation is registered
# at EVALUATION_EDGE
EAST_EDGE = 5
EVALUATION_EDGE = 16

# A forced request is taken one edge after it reaches the core.
FORCE_TAKE = 1

CROSSFADE_STEPS = 64
SWITCH_LIMIT = 50_000


@dataclass(frozen=True)
class Parameters:
    macs: int = 3
    swap_symbols: int = 10
    apply_symbols: int = 3
    feed_start: int = 64
    decision_pad: int = 0

    def __post_init__(self):
        if self.macs != 3:
            raise ValueError("release 2.0 is built with MACS = 3 only")
        if not 1 <= self.loop_latency <= LOOP_LIMIT:
            raise ValueError(f"LOOP_LATENCY must lie between 1 and {LOOP_LIMIT}")
        if self.swap_symbols < self.grad_delay + 2:
            raise ValueError("SWAP_SYMBOLS must leave room for the update round")

    @property
    def steps(self):
        return TAPS // self.macs

    @property
    def loop_latency(self):
        return sum(cycles for _, cycles in LOOP_STAGES) + self.decision_pad

    @property
    def grad_delay(self):
        return -(-(FILTER_DEPTH + LOOP_LIMIT + SIGN_LEAD) // self.steps)

    @property
    def history(self):
        return TAPS + 2 * self.grad_delay

    @property
    def force_timeout(self):
        """A request that starts at the evaluation that ends its wait puts k = 64
        on symbol n + 66, which must leave the east port within the switch limit."""
        east = ((self.apply_symbols + CROSSFADE_STEPS - 1) * self.steps + EAST_EDGE
                - EVALUATION_EDGE)
        return SWITCH_LIMIT - FORCE_TAKE - east
