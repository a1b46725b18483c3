# ============================================================================
# decision.py : combiner, slicer and MSE monitor
# ============================================================================

from . import readings
from .arith import clamp, saturate

FULL_SCALE = (1 << 27) - 1

# leak of the fast average, fixed
FAST_LEAK = 3


class AmbiguityError(Exception):
    """Raised where the documents leave the expected value open."""


class StimulusError(Exception):
    """The stimulus breaks a rule that keeps the expected values exact."""


def combine(active, standby, k):
    return tuple(
        saturate(a + ((k * (s - a) + 32) >> 6), 16) for a, s in zip(active, standby))


def nearest_level(value, q):
    half = 1 << (q - 1)
    index = clamp(value >> (13 - q), -half, half - 1)
    return (2 * index + 1) << (12 - q)


def nearest_point(value, q):
    return nearest_level(value[0], q), nearest_level(value[1], q)


class MseMonitor:
    def __init__(self):
        self.average = FULL_SCALE
        self.fast = FULL_SCALE

        # Updates since a restart whose symbol the model places only roughly,
        # or None
        self.rough_updates = None
        self.rough = False
        self.rough_leak = None

    @property
    def figure(self):
        return self.average >> 11

    @property
    def fast_figure(self):
        return self.fast >> 11

    def restart(self):
        self.average = FULL_SCALE
        self.fast = FULL_SCALE
        if self.rough:
            self.rough_updates = 0

    def lowest_average(self, leak, extra):
        """Lowest average that the updates since the restart, and extra more,
        can leave, each with a power of 0."""
        average = FULL_SCALE
        for _ in range(self.rough_updates + extra):
            average -= -(-average >> leak)
        return average

    def update(self, output, reference, q, leak):
        error_i = saturate((reference[0] - output[0]) << (q - 1), 14)
        error_q = saturate((reference[1] - output[1]) << (q - 1), 14)
        power = error_i * error_i + error_q * error_q

        if power > FULL_SCALE:
            if readings.POWER_OVERFLOW == "saturate":
                power = FULL_SCALE
            elif readings.POWER_OVERFLOW == "wrap":
                power &= FULL_SCALE
        self.average += (power - self.average) >> leak
        self.fast += (power - self.fast) >> FAST_LEAK
        if self.rough_updates is not None:
            self.rough_updates += 1
        if self.average > FULL_SCALE:
            raise AmbiguityError("the average leaves its 27 bits")
