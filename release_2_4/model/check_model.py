#!/usr/bin/env python3
# ============================================================================
# check_model.py : self-checks of the reference model
# ============================================================================

import random
import sys

from diveq import registers as reg
from diveq.arith import round_shift, saturate
from diveq.controller import SwitchController
from diveq.core import state_edge
from diveq.counts import CLEAR, SWAP, CountClear, counts_at, read_outcomes
from diveq.decision import FULL_SCALE, MseMonitor, combine, nearest_level
from diveq.eqslice import EqualizerSlice, default_set
from diveq.feeder import START_LATENCY, Feeder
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
    """h(e+1) = sat12(h(e) + round(a(e) >> mu)), in effect from (e + 1) E - 1 + SWAP_SYMBOLS."""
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
            sets.append((j + Parameters().swap_symbols, new))
            accumulator = [(0, 0)] * 18
    return outputs, sets


def check_slice_updates():
    rng = random.Random(4)
    q = 3
    samples = []
    for _ in range(2 * 600):
        samples.append((rng.randrange(-300, 300), rng.randrange(-300, 300)))
    holds = [rng.random() < 0.1 for _ in range(600)]
    for length, step in ((Parameters().swap_symbols, 6), (37, 0), (64, 11)):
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
# Tap requests
# ============================================================================

def check_tap_requests():
    # a read of a slot in the active bank waits, and a later request replaces it
    unit = EqualizerSlice(Parameters())
    unit.snapshots[0][3] = [(5, -5)] * 18
    unit.slot_bank[3] = 0
    unit.slot_valid[3] = True
    unit.request_tap(3, 4)
    waited = not unit.tap_ready
    unit.request_tap(0, 8, served_by=100)
    unit.active_bank = 1
    unit.serve_tap()
    check("a snapshot read waits while its bank is active", waited)
    check("a later request replaces a waiting read",
          unit.tap_ready and unit.tap_value == (1024, 0) and len(unit.replaced_waiting) == 1)

    # a working-set request open across a swap keeps the bits both sets share
    unit = EqualizerSlice(Parameters())
    unit.working[1][8] = (1030, -3)
    unit.request_tap(0, 8, served_by=100)
    unit.active_bank = 1
    unit.round_sent(99)
    check("a swap before the last serving cycle opens the value",
          (unit.tap_mask(0), unit.tap_mask(1)) == (0xFFF9, 0x0002))

    unit = EqualizerSlice(Parameters())
    unit.working[1][8] = (1030, -3)
    unit.request_tap(0, 8, served_by=100)
    unit.round_sent(100)
    unit.active_bank = 1
    unit.round_sent(106)
    check("a swap after the last serving cycle leaves the value",
          (unit.tap_mask(0), unit.tap_mask(1)) == (0xFFFF, 0xFFFF))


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
    check("fast average takes an eighth", monitor.fast == FULL_SCALE - (FULL_SCALE + 7) // 8)
    monitor.restart()
    check("restart sets both averages to full scale",
          monitor.average == FULL_SCALE and monitor.fast == FULL_SCALE)

    # The hold found after symbol n applies to symbol n + 3, on the fast
    # figure alone, and leaves the fade bit to the slow one.
    registers = reg.RingRegisters()
    controller = SwitchController(0, Parameters())
    held = []
    for t in range(12):
        held.append(controller.begin(t)[2])
        controller.evaluate(t, 0x0100, 0x0010, registers, 100 * t, 0x0300 if t == 4 else 0x0010)
        if t == 4:
            check("fast fade leaves the fade bit clear", not controller.status_bits()[2])
    check("fast fade holds the standby three symbols on",
          held == [(False, False)] * 7 + [(False, True)] + [(False, False)] * 4)


# ============================================================================
# Update rounding, feeder pointers and register write rules
# ============================================================================

def check_update_and_feeder():
    check("rounding shift", [round_shift(a, 1) for a in (-3, -2, -1, 1, 3)] == [-1, -1, 0, 1, 2])
    check("rounding shift at mu 0", round_shift(-7, 0) == -7)
    feeder = Feeder([509, 0], Parameters(), 0)
    check("pointers from D", feeder.pointers == [0, 509])

    # Pairs completed before the start are skipped, and the newest comes first.
    feeder = Feeder([0, 0], Parameters(), 0)
    for n, cycle in enumerate(range(4, 200, 3)):
        for antenna in (0, 1):
            feeder.write(antenna, (n, antenna), cycle)
    start = feeder.ready_cycle()
    check("feeder starts as a pair completes", start == Parameters().feed_start + START_LATENCY + 1)
    check("newest complete pair first", feeder.take(start) == [((20, 0), (21, 0)), ((20, 1), (21, 1))])
    feeder.slip()
    check("SLIP moves both pointers", feeder.pointers == [23, 23])
    early = Feeder([0, 0], Parameters(), 0)
    early.slip()
    for n, cycle in enumerate(range(4, 120, 3)):
        for antenna in (0, 1):
            early.write(antenna, (n, antenna), cycle)
    check("SLIP before the start acts after the first symbol",
          early.take(early.ready_cycle()) == [((20, 0), (21, 0)), ((20, 1), (21, 1))]
          and early.pointers == [23, 23])
    check("FORCE_TIMEOUT", Parameters().force_timeout == 49_614)
    check("GRAD_DELAY, history and loop", (Parameters().grad_delay, Parameters().history,
                                           Parameters().loop_latency) == (5, 28, 7))
    check("padded loop at its limit", Parameters(decision_pad=6).loop_latency == 13)


def check_registers():
    cases = (
        (0, reg.QAM, 0x0070, 0x0051), (0, reg.QAM, 0xFF66, 0x0055),
        (0, reg.DESKEW0, 0x01FF, 509), (0, reg.DESKEW0 + 3, 0x1234, 0x0034),
        (0, reg.DESKEW0 + 1, 0x01FD, 509), (0, reg.DESKEW0 + 2, 0x0123, 0x0123),
        (0, reg.HOLDOFF, 0xFFFF, 254), (0, reg.LEAK, 0x000C, 11), (0, reg.CTRL, 0xFFFF, 0x3F),
        (0, reg.HYST, 0xFFFF, 0xFFFF), (1, reg.STEP, 0x001F, 23), (1, reg.STEP, 0x0005, 5),
        (2, reg.EPOCH, 0x0009, 10), (2, reg.EPOCH, 0xF123, 0x0123), (3, reg.TAP_SEL, 0xFFFF, 0x1F0F),
    )
    for hop, address, data, expected in cases:
        registers = reg.RingRegisters()
        registers.write(hop, address, data)
        value = registers.config_read(hop, address)
        check(f"write {data:#06x} to {address:#04x} at hop {hop} reads {expected:#06x}",
              value == expected)
    check("CLEAR takes bits 1 and 0", reg.top_write_value(reg.CLEAR, 0xFFFF) == 0x0003)
    registers = reg.RingRegisters()
    registers.write(0, reg.ID, 0)
    check("ID is read-only", registers.config_read(0, reg.ID) == 0xD204)
    check("slice ID", registers.config_read(1, reg.SLICE_ID) == 0xE203)

    # The core keeps its copy of the top through a stopped clock.
    registers = reg.RingRegisters()
    registers.stop()
    registers.write(0, reg.CONV_THR, 0x0040)
    registers.stop()
    held = registers.converged_threshold
    registers.take_copy()
    check("a stopped clock keeps the copy until it is taken",
          held == 0x0080 and registers.converged_threshold == 0x0040)
    check("unlisted address reads 0", registers.config_read(4, 0x3F) == 0)
    check("SNAP 9 to 15 is 0", reg.slice_write_value(reg.SNAP, 12) == 0)


# ============================================================================
# Switch counts
# ============================================================================

def check_counts():
    swaps = [[1000 * n for n in range(1, 301)], [1000 * n for n in range(1, 6)]]
    check("counts stop at 255 with no carry", read_outcomes(swaps, [], 400_000, 400_100)
          == {0x05FF})

    tie = [(500, SWAP, (0,), True), (500, CLEAR, (), True)]
    check("a swap in the cycle of the clear is counted", counts_at(tie, 600) == 0x0001)
    at_limit = [(100 * n, SWAP, (0,), True) for n in range(1, 300)]
    check("a swap at 255 in the cycle of the clear leaves 1",
          counts_at(at_limit + [(29_900, CLEAR, (), True)], 40_000) == 0x0001)

    clear = CountClear(500, 501)
    check("a swap well before the clear is cleared",
          read_outcomes([[400], []], [clear], 900, 1000) == {0})
    check("a swap well after the clear is counted",
          read_outcomes([[600], []], [clear], 900, 1000) == {0x0001})
    check("a swap that meets the clear leaves 0 or 1",
          read_outcomes([[510], []], [clear], 900, 1000) == {0, 0x0001})
    check("one clear acts on swaps of both carriers in one cycle together",
          read_outcomes([[510], [510]], [clear], 900, 1000) == {0, 0x0101})
    check("a clear that a ring reset may stop leaves the counts or 0",
          read_outcomes([[100, 200], [100]], [CountClear(500, 501, maybe=True)], 900, 1000)
          == {0, 0x0102})
    check("a read on either side of a swap of both carriers takes one value",
          read_outcomes([[100, 800], [100, 800]], [], 700, 950) == {0x0101, 0x0202})
    check("a later sure clear ends the doubt of an earlier one",
          read_outcomes([[510, 3000], [510]], [clear, CountClear(2000, 2001)], 5000, 5100)
          == {0x0001})


# ============================================================================
# Revertive switching and lockout
# ============================================================================

def switch_starts(ctrl, figures, symbols=200, active=0, holdoff=0, request_at=None):
    """Starts of one carrier's controller over symbols with fixed figures of
    branches 0 and 1, CONV_THR 0x80, FADE_THR 0x200 and HYST 0x40."""
    registers = reg.RingRegisters()
    registers.write(0, reg.CTRL, ctrl)
    registers.write(0, reg.HOLDOFF, holdoff)
    controller = SwitchController(active, Parameters())
    for t in range(symbols):
        if request_at == t:
            controller.force(100 * t)
        now, _, _ = controller.begin(t)
        controller.evaluate(t, figures[now], figures[now ^ 1], registers, 100 * t)
    return [(event[1], event[2]) for event in controller.events if event[0] == "start"]


def check_revertive():
    check("no return without revertive switching", switch_starts(0x0000, (20, 20), active=1) == [])
    check("return to the preferred branch once hold-off is over",
          switch_starts(0x0004, (20, 20), active=1, holdoff=2) == [(34, "revert")])
    check("no return to an unconverged preferred branch",
          switch_starts(0x0004, (200, 20), active=1) == [])
    check("no revertive switch on the preferred branch", switch_starts(0x0005, (20, 20), active=1)
          == [])
    check("CTRL bit 0 names the preferred branch",
          switch_starts(0x0005, (20, 20), active=0) == [(3, "revert")])
    check("one return at HOLDOFF 0", switch_starts(0x0004, (20, 20), active=1) == [(3, "revert")])
    check("lockout holds back a fade switch",
          switch_starts(0x0010, (0x300, 20)) == [])
    check("lockout holds back a revertive switch",
          switch_starts(0x0014, (20, 20), active=1) == [])
    check("a forced request starts under lockout",
          switch_starts(0x0010, (0x300, 20), request_at=50) == [(53, "forced")])
    check("lockout of carrier 1 leaves carrier 0 alone",
          switch_starts(0x0020, (0x300, 20)) == [(3, "fade")])
    check("a forced request is taken by the revertive switch",
          switch_starts(0x0004, (20, 20), active=1, holdoff=2, request_at=31) == [(34, "forced")])


# ============================================================================
# Hold of each branch
# ============================================================================

def held_symbols(high, request_at=None, symbols=140):
    """Symbols at which each branch of a carrier that starts on branch 0 is
    held. Both slow figures stay converged, and the fast figure of branch b is
    above FADE_THR (0x200) at the evaluations t where high(t, b) is true. A
    request at symbol 0 gives k = 1 at symbol 3, k = 64 at 66 and the swap
    at 67."""
    registers = reg.RingRegisters()
    controller = SwitchController(0, Parameters())
    held = ([], [])
    for t in range(symbols):
        if request_at == t:
            controller.force(100 * t)
        active, _, branches = controller.begin(t)
        for b in (0, 1):
            if branches[b]:
                held[b].append(t)
        fast = [0x0300 if high(t, b) else 0x0010 for b in (0, 1)]
        controller.evaluate(t, 0x0010, 0x0010, registers, 100 * t, fast[active],
                            fast[active ^ 1])
    return held


def check_holds():
    check("a high standby holds no active at k = 0",
          held_symbols(lambda t, b: b == 1 and 10 <= t <= 20) == ([], []))
    check("a high standby holds the active while k > 0",
          held_symbols(lambda t, b: b == 1 and 10 <= t <= 20, request_at=0)
          == (list(range(13, 24)), []))
    check("a high active holds no standby at k = 64",
          held_symbols(lambda t, b: b == 0 and 60 <= t <= 63, request_at=0)
          == ([], [63, 64, 65]))
    check("the new active's flag holds the new standby after a swap",
          held_symbols(lambda t, b: b == 1 and 64 <= t <= 66, request_at=0) == ([67, 68, 69], []))
    check("the old active's flag holds nothing after a swap",
          held_symbols(lambda t, b: b == 0 and 64 <= t <= 66, request_at=0) == ([], []))
    check("both branches held in one symbol",
          held_symbols(lambda t, b: t == 30, request_at=0) == ([33], [33]))


# ============================================================================
# Start conditions
# ============================================================================

def check_start_conditions():
    registers = reg.RingRegisters()
    registers.write(0, reg.CONV_THR, 0x0300)
    registers.write(0, reg.FADE_THR, 0x0700)
    controller = SwitchController(0, Parameters())
    controller.force(0)
    starts = []
    for t in range(8):
        controller.begin(t)
        fast = 0x0800 if t < 5 else 0x0700
        controller.evaluate(t, 0x0010, 0x0100, registers, 100 * t, 0x0010, fast)
        starts.append(controller.start_symbol)
    check("a forced start waits while the standby's fast figure is above FADE_THR",
          starts[:5] == [None] * 5 and starts[5] == 8)
    check("the wait is counted among the refusals on the fast figure",
          controller.fast_refused == [0, 1, 2, 3, 4])

    # The state register edge follows the completing stamp by 37 to 42 cycles,
    # set by its phase against the release.
    latencies = sorted(state_edge(completed, 0, 6) - completed for completed in range(100, 106))
    check("state register edge 37 to 42 cycles after the completing stamp",
          latencies == list(range(37, 43)))
    check("state register edge in phase with the release", state_edge(874, 807, 6) == 914)


def main():
    check_default_filter()
    check_slice_updates()
    check_tap_requests()
    check_slicer()
    check_combiner()
    check_monitor()
    check_update_and_feeder()
    check_registers()
    check_counts()
    check_revertive()
    check_holds()
    check_start_conditions()
    failed = sum(1 for _, passed in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
