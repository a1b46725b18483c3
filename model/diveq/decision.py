# ============================================================================
# decision.py : combiner, slicer and MSE monitor
# ============================================================================

from . import readings
from .arith import clamp, saturate

FULL_SCALE = (1 << 27) - 1


class AmbiguityError(Exception):
    """Raised where the documents leave the expected value open."""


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

    @property
    def figure(self):
        return self.average >> 11

    def restart(self):
        self.average = FULL_SCALE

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
        if self.average > FULL_SCALE:
            raise AmbiguityError("the average leaves its 27 bits")
