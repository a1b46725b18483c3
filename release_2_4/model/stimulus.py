# ============================================================================
# stimulus.py : QAM sources, multipath branches and sample timing
# ============================================================================

import math

# Nyquist pulse at T/2: the on-time samples carry the symbol alone.
PULSE = (0.5, 1.0, 0.5)
PAST_SYMBOLS = 400


def level_unit(q):
    """Half the point spacing in sample units."""
    return 1 << (8 - q)


class SymbolSource:
    """Random square QAM symbols of one carrier, indexed from the past on."""

    def __init__(self, q, rng):
        self.q = q
        self.rng = rng
        self.past = [self._draw() for _ in range(PAST_SYMBOLS)]
        self.future = []

    def _draw(self):
        half = 1 << (self.q - 1)
        unit = level_unit(self.q)
        return complex((2 * self.rng.randrange(-half, half) + 1) * unit,
                       (2 * self.rng.randrange(-half, half) + 1) * unit)

    def __getitem__(self, m):
        if m < 0:
            return self.past[-m - 1]
        while len(self.future) <= m:
            self.future.append(self._draw())
        return self.future[m]


def response(paths):
    """T/2 impulse response of the pulse through paths of (delay, gain)."""
    length = max(delay for delay, _ in paths) + len(PULSE)
    taps = [0j] * length
    for delay, gain in paths:
        for k, weight in enumerate(PULSE):
            taps[delay + k] += gain * weight
    return taps


def polar(magnitude, degrees):
    return magnitude * complex(math.cos(math.radians(degrees)), math.sin(math.radians(degrees)))


class Impairment:
    def __init__(self, start, gain, noise, end=None):
        self.start = start
        self.gain = gain
        self.noise = noise
        self.end = end


class Branch:
    """Received samples of one antenna, by sample index within a core reset segment."""

    def __init__(self, source, paths, noise, rng):
        self.source = source
        self.taps = response(paths)
        self.noise = noise
        self.rng = rng
        self.impairments = []
        self.bases = [(0, 0)]

    def set_base(self, index, base):
        """From sample index on, sample i carries content i - base."""
        self.bases.append((index, base))

    def content(self, n):
        value = 0j
        for k, tap in enumerate(self.taps):
            if (n - k) % 2 == 0 and tap:
                value += tap * self.source[(n - k) // 2]
        return value

    def sample(self, index):
        base = [offset for start, offset in self.bases if start <= index][-1]
        value = self.content(index - base)
        noise = self.noise
        for impairment in self.impairments:
            if index >= impairment.start and (impairment.end is None or index < impairment.end):
                value *= impairment.gain
                noise = math.hypot(noise, impairment.noise)
        value += complex(self.rng.gauss(0.0, noise), self.rng.gauss(0.0, noise))
        return pack_sample(value)


class PointBranch(Branch):
    """Samples that carry the symbol's point in both halves of the symbol, with
    independent uniform noise of whole LSBs. An impairment scales the sample
    and its noise, and replaces the noise by its own."""

    def __init__(self, source, noise, rng):
        super().__init__(source, ((0, 1.0),), noise, rng)

    def content(self, n):
        return self.source[n // 2]

    def sample(self, index):
        base = [offset for start, offset in self.bases if start <= index][-1]
        value = self.content(index - base)
        noise = self.noise
        for impairment in self.impairments:
            if index >= impairment.start and (impairment.end is None or index < impairment.end):
                value *= impairment.gain
                noise = impairment.noise
        limit = int(noise)
        value += complex(self.rng.randint(-limit, limit), self.rng.randint(-limit, limit))
        return pack_sample(value)


def pack_sample(value):
    real = max(-512, min(511, math.floor(value.real + 0.5)))
    imag = max(-512, min(511, math.floor(value.imag + 0.5)))
    return ((real & 0x3FF) << 10) | (imag & 0x3FF)
