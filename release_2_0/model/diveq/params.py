# ============================================================================
# params.py : design parameters shared with the RTL
# ============================================================================

from dataclasses import dataclass

TAPS = 18
CENTRE_TAP = 8
UNITY_TAP = 1024
SLOTS = 8


@dataclass(frozen=True)
class Parameters:
    macs: int = 3
    loop_latency: int = 6
    grad_delay: int = 4
    swap_symbols: int = 9
    feed_start: int = 64

    def __post_init__(self):
        if self.macs not in (2, 3):
            raise ValueError("MACS must be 2 or 3")
        if not 1 <= self.loop_latency <= 13:
            raise ValueError("LOOP_LATENCY must lie between 1 and 13")
        if self.swap_symbols < self.grad_delay + 2:
            raise ValueError("SWAP_SYMBOLS must leave room for the update round")

    @property
    def steps(self):
        return TAPS // self.macs

    @property
    def force_timeout(self):
        return 50_000 - 66 * self.steps - 104
