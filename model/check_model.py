#!/usr/bin/env python3
# ============================================================================
# check_model.py : self-checks of the reference model
# ============================================================================

import random
import sys

from diveq import registers as reg
from diveq.arith import round_shift, saturate
from diveq.decision import FULL_SCALE, MseMonitor, combine, nearest_level
from diveq.eqslice import EqualizerSlice, default_set
from diveq.feeder import Feeder
from diveq.params import Parameters

results = []


def check(name, condition):
    results.append((name, bool(condition)))
    if not condition:
        print(f"FAIL {name}")


# ============================================================================
# Filter with the default set
# ============================================================================

def check_default_filter():
    rng = random.Random(1)
    unit = EqualizerSlice(Parameters())
    stream = []
    for j in range(200):
        early = (rng.randrange(-512, 512), rng.randrange(-512, 512))
        late = (rng.randrange(-512, 512), rng.randrange(-512, 512))
        stream += (early, late)
        output = unit.filter(early, late, 4095, 23)
        unit.train((0, 0), hold=True)
        centre = stream[2 * j - 7] if 2 * j - 7 >= 0 else (0, 0)
        if output != (16 * centre[0], 16 * centre[1]):
            check(f"default set passes 16 x[2j-7] at symbol {j}", False)
            return
    check("default set passes 16 x[2j-7]", True)


# ============================================================================
# Slice against the closed form of the epoch updates
# ============================================================================

def closed_form_outputs(samples, length, step, holds, q):
    """h(e+1) = sat12(h(e) + round(a(e) >> mu)), in effect from (e + 1) E - 1 + 9."""
    sets = [(0, default_set())]
    accumulator = [(0, 0)] * 18
    outputs = []
    for j in range(len(samples) // 2):
        taps = [h for start, h in sets if start <= j][-1]
        window = [samples[n] if n >= 0 else (0, 0) for n in range(2 * j + 1, 2 * j - 17, -1)]
        acc_i = sum(h[0] * x[0] - h[1] * x[1] for h, x in zip(taps, window))
        acc_q = sum(h[0] * x[1] + h[1] * x[0] for h, x in zip(taps, window))
        y = (saturate((acc_i + 32) >> 6, 16), saturate((acc_q + 32) >> 6, 16))
        outputs.append(y)

        d = (nearest_level(y[0], q), nearest_level(y[1], q))
        s_i = 1 if d[0] >= y[0] else -1
        s_q = 1 if d[1] >= y[1] else -1
        if not holds[j]:
            accumulator = [(a[0] + s_i * x[0] + s_q * x[1], a[1] + s_q * x[0] - s_i * x[1])
                           for a, x in zip(accumulator, window)]
        if j % length == length - 1:
            last = sets[-1][1]
            new = [(saturate(h[0] + round_shift(a[0], step), 12),
                    saturate(h[1] + round_shift(a[1], step), 12))
                   for h, a in zip(last, accumulator)]
            sets.append((j + 9, new))
            accumulator = [(0, 0)] * 18
    return outputs, sets


def check_slice_updates():
    rng = random.Random(4)
    q = 3
    samples = []
    for _ in range(2 * 600):
        samples.append((rng.randrange(-300, 300), rng.randrange(-300, 300)))
    holds = [rng.random() < 0.1 for _ in range(600)]
    for length, step in ((9, 6), (37, 0), (64, 11)):
        expected, sets = closed_form_outputs(samples, length, step, holds, q)
        unit = EqualizerSlice(Parameters())
        outputs = []
        for j in range(600):
            if j == 3 * length + 2:
                unit.arm(5)
            y = unit.filter(samples[2 * j], samples[2 * j + 1], length, step)
            outputs.append(y)
            unit.train((nearest_level(y[0], q), nearest_level(y[1], q)), holds[j])
        check(f"slice matches the closed form, E={length} mu={step}", outputs == expected)
        # armed before the update of epoch 2, which writes h(3) into bank 1
        check(f"snapshot holds h(3), E={length}", unit.snapshots[1][5] == sets[3][1])
        check(f"snapshot bank, E={length}", unit.slot_bank[5] == 1 and unit.slot_valid[5])


# ============================================================================
# Slicer against the nearest point by distance
# ============================================================================

def check_slicer():
    for q in range(1, 6):
        spacing = 1 << (13 - q)
        levels = [(2 * i + 1) << (12 - q) for i in range(-(1 << (q - 1)), 1 << (q - 1))]
        wrong = 0
        for value in range(-32768, 32768, 3):
            # ties between two points go to the upper one, as the floor shift does
            best = min(levels, key=lambda level: (abs(value - level), -level))
            wrong += nearest_level(value, q) != best
        check(f"slicer q={q} matches the nearest point", wrong == 0)
        check(f"slicer q={q} spacing", levels[1] - levels[0] == spacing)
        check(f"slicer q={q} outer point", levels[-1] == ((1 << q) - 1) << (12 - q))


# ============================================================================
# Combiner at the crossfade ends
# ============================================================================

def check_combiner():
    rng = random.Random(2)
    ends = True
    for _ in range(5000):
        active = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        standby = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        ends &= combine(active, standby, 0) == active
        ends &= combine(active, standby, 64) == standby
    check("combiner gives A at k=0 and S at k=64", ends)
    check("combiner halfway", combine((1000, -1000), (2000, 0), 32) == (1500, -500))
    check("combiner rounds", combine((0, 0), (1, -1), 32) == (1, 0))


# ============================================================================
# MSE monitor scale
# ============================================================================

def check_monitor():
    for q in range(1, 6):
        half = 1 << (12 - q)
        monitor = MseMonitor()
        monitor.update((0, 0), (half, -half), q, 0)
        check(f"half spacing gives 4096 at q={q}", monitor.figure == 4096)

    rng = random.Random(3)
    monitor = MseMonitor()
    q = 4
    for _ in range(40000):
        output = (rng.randrange(-2000, 2000), rng.randrange(-2000, 2000))
        reference = (nearest_level(output[0], q), nearest_level(output[1], q))
        monitor.update(output, reference, q, 10)
    check("noise against its own point gives about 1365", abs(monitor.figure - 1365) < 80)

    monitor = MseMonitor()
    check("average starts at full scale", monitor.average == FULL_SCALE)
    monitor.update((0, 0), (0, 0), 3, 1)
    check("leak halves the distance", monitor.average == FULL_SCALE - (FULL_SCALE + 1) // 2)


# ============================================================================
# Update rounding, feeder pointers and register write rules
# ============================================================================

def check_update_and_feeder():
    check("rounding shift", [round_shift(a, 1) for a in (-3, -2, -1, 1, 3)] == [-1, -1, 0, 1, 2])
    check("rounding shift at mu 0", round_shift(-7, 0) == -7)
    feeder = Feeder([254, 0], Parameters(), 0)
    check("pointers from D", feeder.pointers == [0, 254])
    feeder.slip()
    check("SLIP moves both pointers", feeder.pointers == [1, 255])
    check("FORCE_TIMEOUT", Parameters().force_timeout == 49_500)
    check("two MACs take nine steps", Parameters(macs=2).steps == 9)


def check_registers():
    cases = (
        (0, reg.QAM, 0x0070, 0x0051), (0, reg.QAM, 0xFF66, 0x0055),
        (0, reg.DESKEW0, 0x00FF, 254), (0, reg.DESKEW0 + 3, 0x1234, 0x0034),
        (0, reg.HOLDOFF, 0xFFFF, 254), (0, reg.LEAK, 0x000C, 11), (0, reg.CTRL, 0xFFFF, 3),
        (0, reg.HYST, 0xFFFF, 0xFFFF), (1, reg.STEP, 0x001F, 23), (1, reg.STEP, 0x0005, 5),
        (2, reg.EPOCH, 0x0003, 9), (2, reg.EPOCH, 0xF123, 0x0123), (3, reg.TAP_SEL, 0xFFFF, 0x1F0F),
    )
    for hop, address, data, expected in cases:
        registers = reg.RingRegisters()
        registers.write(hop, address, data)
        value = registers.config_read(hop, address)
        check(f"write {data:#06x} to {address:#04x} at hop {hop} reads {expected:#06x}",
              value == expected)
    registers = reg.RingRegisters()
    registers.write(0, reg.ID, 0)
    check("ID is read-only", registers.config_read(0, reg.ID) == 0xD1E0)
    check("unlisted address reads 0", registers.config_read(4, 0x3F) == 0)
    check("SNAP 9 to 15 is 0", reg.slice_write_value(reg.SNAP, 12) == 0)


def main():
    check_default_filter()
    check_slice_updates()
    check_slicer()
    check_combiner()
    check_monitor()
    check_update_and_feeder()
    check_registers()
    failed = sum(1 for _, passed in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
