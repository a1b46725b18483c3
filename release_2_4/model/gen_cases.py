#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : vector files of the bench runs
# ============================================================================

import argparse
import copy
import dataclasses
import os
import sys

from diveq import readings
from diveq import registers as ring
from diveq.arith import to_signed
from diveq.core import EVALUATION_LATENCY, state_edge
from diveq.counts import CLEAR_EDGES, COUNT_MAX, SWAP_EARLY, SWAP_LATE
from diveq.decision import StimulusError
from diveq.design import (BUSY_FALL_WORDS, COMMAND_EDGE, CORE_PERIOD_PS, OP_CLOCK_STOP, OP_MARK,
                          OP_RACE, OP_READ, OP_READ_EITHER, OP_WRITE, PHASES, READ_AGE_PS,
                          REFRESH_PHASE, RELEASE_EDGES, RING_PERIOD_PS, RING_PHASE_PS, Control,
                          Design, core_edge_after, delay_earliest, frame_start_edge,
                          ring_edge_after, ring_edge_ps, short_release)
from diveq.feeder import FIFO_DEPTH, MARGIN_EDGES, MAX_DELAY, OVERRUN_FILL, WRITE_LATENCY
from diveq.params import CROSSFADE_STEPS, SWITCH_LIMIT, Parameters
from scenario import DRAIN_GAP, FRAME_GAP, RESUME_GAP, RING_SETTLE, Profile, Scenario
from stimulus import polar

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases_2_4")
CONVERGED = 128

# cycles from the last frame to a ring reset placed in a pause
RING_RESET_GAP = 400

# pause before a timed write, long enough for the feeder to catch up
TIMED_GAP = 300

# A TAP_SEL whose busy flag falls within this many cycles of the cycle at
# which the model sends the symbol that swaps a slice's banks reaches the
# slice one or two cycles after the snapshot read waiting there has started.
# With three MACs, simulation of 28 consecutive stamps at six phases of one
# swap met the read from 1.7 cycles before that send to 2.3 cycles after it,
# and missed it at 2.7 before and 2.6 after.
RACE_REACH = 2.5


class RunError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise RunError(message)


# ============================================================================
# Channels
# ============================================================================

# Paths of each antenna as (delay in T/2, gain), main path at delay 2.
FAINT = (
    ((1, polar(0.01, 30)), (2, 1.0), (3, polar(0.012, 70))),
    ((2, 0.995), (4, polar(0.01, 200))),
)
MILD = (
    ((1, polar(0.02, 30)), (2, 1.0), (3, polar(0.02, 70)), (5, polar(0.015, -30))),
    ((2, 0.99), (4, polar(0.025, 200)), (6, polar(0.01, 45))),
)
MODERATE = (
    ((0, polar(0.03, 40)), (2, 0.97), (4, polar(0.06, -60)), (7, polar(0.03, 100))),
    ((1, polar(0.03, 10)), (2, 1.02), (5, polar(0.05, 150))),
)
STRONG = (
    ((0, polar(0.06, 40)), (2, 0.95), (4, polar(0.12, -60)), (7, polar(0.06, 100))),
    ((1, polar(0.08, 10)), (2, 1.03), (5, polar(0.10, 150)), (6, polar(0.05, 20))),
)
SEVERE = (
    ((0, polar(0.15, 60)), (2, 0.9), (3, polar(0.2, -80)), (5, polar(0.25, 120)),
     (8, polar(0.1, 10))),
    ((1, polar(0.2, -20)), (2, 1.05), (4, polar(0.3, 45)), (7, polar(0.15, 170))),
)


def profile(q, channel, noise, **options):
    """Noise is given in sample units at 1024-QAM and scales with the point spacing."""
    return Profile(q, channel, noise * (1 << (5 - q)), **options)


def configure(scenario, qam, step=10, epoch=32, steps=None, epochs=None):
    scenario.write(0, ring.QAM, qam)
    for branch in range(4):
        scenario.write(branch + 1, ring.STEP, steps[branch] if steps else step)
        scenario.write(branch + 1, ring.EPOCH, epochs[branch] if epochs else epoch)


# ============================================================================
# Result views
# ============================================================================

class Result:
    def __init__(self, scenario, design, expected):
        self.scenario = scenario
        self.design = design
        self.expected = expected
        self.cores = design.cores

    def events(self, segment, carrier, kind):
        events = self.cores[segment].carriers[carrier].controller.events
        return [event for event in events if event[0] == kind]

    def starts(self, segment, carrier):
        return self.events(segment, carrier, "start")

    def kinds(self, segment, carrier):
        return [event[2] for event in self.starts(segment, carrier)]

    def figures(self, segment, carrier):
        trace = self.cores[segment].carriers[carrier].trace
        return trace[-1][0] if trace else None

    def active_figure(self, segment, carrier):
        state = self.cores[segment].carriers[carrier]
        return state.trace[-1][0][state.controller.active]

    def reads(self, hop, address):
        return [line for line in self.expected.reads
                if line.hop == hop and line.address == address]


# ============================================================================
# workload
# ============================================================================

def build_workload(scenario):
    configure(scenario, 0x34)
    scenario.carrier(0, profile(4, MODERATE, 0.3))
    scenario.carrier(1, profile(3, STRONG, 0.3, sample_phases=(2, 1)))
    scenario.stream(1400)
    scenario.status_reads()
    scenario.force(0b01)

    # FORCE inside the crossfade
    scenario.stream(30)
    scenario.write(0, ring.FORCE, 0b01)
    scenario.read(0, ring.STATUS)

    scenario.impair(1, 0, 3000, gain=0.05, noise=40.0, mark=True)
    first, last = scenario.stream(7600)
    scenario.window(first + 300, last - 300)
    scenario.status_reads()


def check_workload(result):
    require(result.kinds(0, 0) == ["forced"], "carrier 0 needs one forced switch")
    require(result.kinds(0, 1) == ["fade"], "carrier 1 needs one fade switch")
    require(result.starts(0, 1)[0][1] > 1430 + 3000, "carrier 1 switched before its fade")
    dropped = result.events(0, 0, "dropped")
    require([event[2] for event in dropped] == ["crossfade"],
            "FORCE during the crossfade was not dropped")

    start, end = result.expected.window
    for c in (0, 1):
        inside = [s for s in result.expected.symbols[c] if start <= s[3] < end]
        require(len(inside) >= 3000, f"carrier {c} has {len(inside)} symbols in the window")
    for branch in range(4):
        stamps = [s[0] for s in result.scenario.samples if s[1] == branch and start <= s[0] < end]
        require(all(b - a == result.scenario.params.steps for a, b in zip(stamps, stamps[2:])),
                f"branch {branch} is not at full rate inside the window")
    for c in (0, 1):
        require(result.active_figure(0, c) < CONVERGED, f"carrier {c} did not converge")


# ============================================================================
# core_reset
# ============================================================================

# samples on a branch alone, past the words of its FIFO
OVERRUN_SAMPLES = FIFO_DEPTH + 44

# cycles from a soft symbol to the reset pulses in test mode, around the
# error register of that symbol
PULSE_OFFSETS = (1, 2, 3)
PULSE_GAP = 200


def build_core_reset(scenario):
    configure(scenario, 0x43)
    scenario.carrier(0, profile(3, STRONG, 0.3))
    scenario.carrier(1, profile(4, MODERATE, 0.3, sample_phases=(1, 2)))
    scenario.stream(1200)
    scenario.status_reads()
    scenario.force(0b01, mark=False)
    scenario.stream(1000)

    _, release = scenario.core_reset(dropped_samples=True, read_during=(0, ring.STATUS))
    scenario.frame(OP_READ, 1, ring.EPOCH, mask=0xFFFF, earliest=release + 1)
    scenario.cursor = release + 1
    scenario.stream(1600)
    scenario.status_reads()
    scenario.read(0, ring.QAM)

    # Branches whose partner stays silent fill their FIFOs until they overrun.
    scenario.core_reset()
    scenario.lone_samples((0, 3), OVERRUN_SAMPLES)
    scenario.status_reads()
    scenario.write(0, ring.CLEAR, 1)
    scenario.read(0, ring.STATUS)
    scenario.core_reset()
    scenario.lone_samples((1, 2), OVERRUN_SAMPLES)
    scenario.status_reads()

    # In test mode the reset port reaches the flip-flops directly, so a pulse
    # shorter than a cycle resets the core without a clock edge. Test mode is
    # set once the core has left reset, since it bypasses the synchronizer
    # that times the release, and with it the feeder's start.
    scenario.core_reset()
    scenario.wait(2 * RELEASE_EDGES)
    scenario.test_mode(True)
    for offset in PULSE_OFFSETS:
        # The feeder catches up in a gap, so the pulse follows the last symbol.
        scenario.stream(140)
        scenario.wait(PULSE_GAP)
        scenario.stream(10)
        scenario.core_pulse(0, offset)
    scenario.stream(300)
    scenario.status_reads()
    scenario.test_mode(False)


def check_core_reset(result):
    require(result.kinds(0, 0) == ["forced"], "no forced switch before the reset")
    require(not result.starts(1, 0) and not result.starts(1, 1), "a switch after the reset")
    require(result.cores[1].carriers[0].controller.active == 0,
            "carrier 0 did not return to the main branch")
    for c in (0, 1):
        require(result.active_figure(1, c) < CONVERGED,
                f"carrier {c} did not converge after the reset")
    release = result.cores[1].release_cycle
    during = [line for line in result.reads(0, ring.STATUS) if line.cycle < release][-1]
    require(during.data == 0 and during.mask == 0xFFFF, "STATUS during the reset is not 0")
    dropped = result.cores[1].dropped_samples
    require(len(dropped) == 4 and {s[0] for s in dropped} == {release},
            "no sample at the first edge after release")
    first = [s for s in result.scenario.samples if s[0] > release][0]
    require(first[0] == release + RELEASE_EDGES, "no sample at the first edge that is taken")

    status = [line.data for line in result.reads(0, ring.STATUS)]
    require(status[-4] >> 10 & 0xF == 0b1001 and status[-3] >> 10 & 0xF == 0
            and status[-2] >> 10 & 0xF == 0b0110, "overrun flags of the lone branches")
    pulses = result.cores[-len(PULSE_OFFSETS) - 1:]
    for core in pulses:
        require(all(len(c.outputs) >= 150 for c in core.carriers),
                "a segment in test mode is short of symbols")


# ============================================================================
# ring_reset
# ============================================================================

def build_ring_reset(scenario):
    # Configuration stays at its reset values, so the reset changes nothing
    # that the core uses; CTRL acts only at a core reset.
    scenario.write(0, ring.CTRL, 0x0003)
    scenario.read(0, ring.CTRL)
    scenario.carrier(0, profile(5, FAINT, 0.15))
    scenario.carrier(1, profile(5, FAINT, 0.15, phase=1, sample_phases=(1, 2)))
    scenario.stream(200)
    scenario.slip(0b10)
    scenario.force(0b01, mark=False)

    first, _ = scenario.stream(2400)

    # write at the first ring edge after release, dropped
    _, release = scenario.ring_reset(first + 5000)
    scenario.frame_at(scenario.release_frame_cycle(release, 0), OP_WRITE, 0, ring.CTRL, 0x0002,
                      mask=0)
    scenario.frame_at(release + 60, OP_READ, 0, ring.CTRL)

    # write at the fifth ring edge after release, taken
    _, release = scenario.ring_reset(first + 10000)
    scenario.frame_at(scenario.release_frame_cycle(release, RELEASE_EDGES), OP_WRITE, 0,
                      ring.CTRL, 0x0001, mask=0)
    scenario.frame_at(release + 60, OP_READ, 1, ring.STEP)
    scenario.frame_at(release + 100, OP_READ, 0, ring.CTRL)
    scenario.frame_at(release + 140, OP_READ, 0, ring.QAM)
    scenario.frame_at(release + 180, OP_READ, 4, ring.ID)
    scenario.status_reads()
    scenario.read(0, ring.CTRL)

    # A ring reset while word 1 of a frame is on ring_out, then a write cut
    # short by the end of the reset window.
    scenario.stream(300)
    scenario.status_reads()
    _, release = scenario.ring_reset_on_frame()
    stamp = scenario.release_frame_cycle(release, 2)
    scenario.frame_at(stamp, OP_WRITE, 0, ring.HYST, 0x0123, mask=0)
    scenario.last_frame = stamp
    scenario.wait_until(stamp)
    scenario.read(0, ring.HYST)


def check_ring_reset(result):
    require(len(result.design.dropped_frames) == 2, "a frame in a reset window was taken")
    require(result.reads(0, ring.HYST)[0].data == 0x0040, "the cut write was taken")
    control = [line.data for line in result.reads(0, ring.CTRL)]
    require(control == [0x0003, 0x0000, 0x0001, 0x0001], "CTRL does not show the reset window")
    require(len(result.events(0, 0, "swap")) == 1, "carrier 0 needs exactly one swap")
    require(not result.starts(0, 1), "carrier 1 switched")
    for c in (0, 1):
        require(result.active_figure(0, c) < 512, f"carrier {c} is not settled")


# ============================================================================
# ring_hold
# ============================================================================

# ring reset held through most of a 900-symbol stream, and its release after
# the last sample
HELD_START = 600
HELD_TAIL = 60


def build_ring_hold(scenario):
    configure(scenario, 0x34, epoch=24)
    scenario.write(0, ring.LEAK, 5)
    scenario.carrier(0, profile(4, MODERATE, 0.3))
    scenario.carrier(1, profile(3, STRONG, 0.3, sample_phases=(2, 1)))
    scenario.stream(1500)
    scenario.status_reads()

    # The core keeps its configuration through a long ring reset and takes
    # the reset values once the ring is out of it.
    first, last = scenario.stream(900)
    start = first + HELD_START
    _, release = scenario.ring_reset(start, hold=last + HELD_TAIL - start, pause=True)
    scenario.wait_until(release)
    scenario.read(1, ring.STEP)
    scenario.read(0, ring.LEAK)
    configure(scenario, 0x34, epoch=24)
    scenario.stream(600)
    scenario.status_reads()


def check_ring_hold(result):
    assert_cycle, release = result.design.ring_resets[0]
    held = [s for s in result.expected.symbols[0] if assert_cycle < s[3] < release]
    require(len(held) > 4 * 24, "too few symbols while the ring is in reset")
    require(result.reads(1, ring.STEP)[0].data == 0x000C, "STEP did not return to its reset value")
    for c in (0, 1):
        require(result.active_figure(0, c) < CONVERGED, f"carrier {c} did not converge")


# ============================================================================
# deskew
# ============================================================================

def build_deskew(scenario):
    configure(scenario, 0x43)
    scenario.write(0, ring.DESKEW0, 0x01FF)
    scenario.write(0, ring.DESKEW0 + 3, MAX_DELAY)
    scenario.delays = [MAX_DELAY, 0, 0, MAX_DELAY]
    for branch in range(4):
        scenario.read(0, ring.DESKEW0 + branch)

    # The branch held back by the largest delay also arrives 150 samples early.
    scenario.carrier(0, profile(3, STRONG, 0.3, leads=(150, 0)))
    scenario.carrier(1, profile(4, MODERATE, 0.3, sample_phases=(2, 0), leads=(0, 150)))
    scenario.stream(2600, irregular=True, spacing=4)
    scenario.status_reads()


def check_deskew(result):
    for c in (0, 1):
        feeder = result.cores[0].carriers[c].feeder
        require(max(feeder.peak_occupancy) < FIFO_DEPTH - 32, f"carrier {c} FIFO fills up")
        require(max(result.figures(0, c)) < CONVERGED,
                f"carrier {c} did not converge on both branches")
    require(result.reads(0, ring.DESKEW0)[0].data == MAX_DELAY, "DESKEW0 does not clamp 511")
    for branch in range(4):
        stamps = [s[0] for s in result.scenario.samples if s[1] == branch]
        gaps = {b - a for a, b in zip(stamps, stamps[1:])}
        require(min(gaps) >= 3 and {3, 4, 5} <= gaps, f"branch {branch} spacing is regular")


# ============================================================================
# deskew_deep
# ============================================================================

# 5.7 us of deskew at 50 Msample/s
DEEP_DELAY = 285

# The branch held back by the largest delay arrives as early as the delay
# and the arrival skew allow together, so that the feeder reads its oldest
# words three edges before they are written again.
DEEP_LEAD = MAX_DELAY - 1

# Each stream after a delay change shifts the samples of the carrier's two
# branches by these cycles, the deep branch never ahead of its partner.
DEEP_PHASES = ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2))
DEEP_SYMBOLS = 600


def build_deskew_deep(scenario):
    configure(scenario, 0x43)
    scenario.write(0, ring.DESKEW0 + 1, DEEP_DELAY)
    scenario.write(0, ring.DESKEW0 + 3, 0x01FE)
    scenario.delays = [0, DEEP_DELAY, 0, MAX_DELAY]
    for branch in range(4):
        scenario.read(0, ring.DESKEW0 + branch)
    scenario.carrier(0, profile(3, STRONG, 0.3, leads=(0, DEEP_DELAY)))
    scenario.carrier(1, profile(4, MODERATE, 0.3, leads=(0, DEEP_LEAD)))
    scenario.stream(1200)
    scenario.status_reads()

    # The standby delays move by one sample and back, with the paths moved
    # along, and every stream starts at another phase.
    for n, phases in enumerate(DEEP_PHASES):
        for c, branch, deep in ((0, 1, DEEP_DELAY), (1, 3, MAX_DELAY)):
            new = deep - 1 if n % 2 == 0 else deep
            follow_pending_delay(scenario, branch, scenario.delays[branch], new)
            scenario.set_delay(branch, new, applies=False)
            stream = scenario.streams[c]
            stream.profile = dataclasses.replace(stream.profile, sample_phases=phases)
        scenario.stream(DEEP_SYMBOLS)
        scenario.status_reads()


def check_deskew_deep(result):
    for c in (0, 1):
        feeder = result.cores[0].carriers[c].feeder
        require(not any(feeder.overrun), f"carrier {c} overruns at its largest delay")
        log = [event for event in result.cores[0].carriers[c].delay_log if event[0] == "applied"]
        require(len(log) == len(DEEP_PHASES), f"carrier {c} applied {len(log)} delay changes")
    deep = result.cores[0].carriers[1].feeder.peak_occupancy[1]
    require(deep >= MAX_DELAY + 2, f"branch 3 fills only to {deep} words")
    require(result.reads(0, ring.DESKEW0 + 3)[0].data == MAX_DELAY, "DESKEW3 does not clamp 510")
    print(f"  deepest fill {deep} words, overrun at a write that finds {OVERRUN_FILL}")


# ============================================================================
# overrun
# ============================================================================

# A short stream first gives every FIFO reads. After a core reset branch 2
# fills its FIFO to 510 words and branch 0 to 510 and then 511, with the
# partners silent, so that no feeder starts and R stays at C - D. After the
# next core reset branch 1 is held back by OVERRUN_DELAY, which starts R_0
# there.
OVERRUN_DELAY = 40
OVERRUN_STREAM = 200


def build_overrun(scenario):
    configure(scenario, 0x33)
    scenario.carrier(0, profile(3, MODERATE, 0.3))
    scenario.carrier(1, profile(3, MODERATE, 0.3, sample_phases=(2, 1)))
    scenario.stream(OVERRUN_STREAM)
    scenario.read(0, ring.STATUS)

    scenario.core_reset()
    scenario.lone_samples((0, 2), OVERRUN_FILL)
    scenario.read(0, ring.STATUS)
    scenario.lone_samples((0,), 1)
    scenario.read(0, ring.STATUS)

    scenario.set_delay(1, OVERRUN_DELAY, applies=False)
    scenario.core_reset()
    scenario.lone_samples((0,), OVERRUN_FILL + OVERRUN_DELAY)
    scenario.read(0, ring.STATUS)
    scenario.lone_samples((0,), 1)
    scenario.read(0, ring.STATUS)
    scenario.write(0, ring.CLEAR, 1)
    scenario.read(0, ring.STATUS)


def check_overrun(result):
    flags = [line.data >> 10 & 0xF for line in result.reads(0, ring.STATUS)]
    masks = [line.mask >> 10 & 0xF for line in result.reads(0, ring.STATUS)]
    require(masks == [0xF] * 6, "overrun flags are not compared in every read")
    require(flags == [0b0000, 0b0000, 0b0001, 0b0000, 0b0001, 0b0000],
            f"overrun flags read {[f'{flag:04b}' for flag in flags]}")
    for segment in (1, 2):
        feeder = result.cores[segment].carriers[0].feeder
        require(not feeder.started and feeder.peak_occupancy[0] == OVERRUN_FILL + 1,
                f"branch 0 of segment {segment} does not stop at a fill of {OVERRUN_FILL}")


# ============================================================================
# mse_restart
# ============================================================================

# The standby delay of carrier 1 moves by one sample and back while the
# streams run, so the monitor of branch 3 restarts at full scale with
# updates of earlier symbols on their way. The path stays where it is, since
# no compare reads the standby but for bit 15 of its figure. The core
# applies a delay at a cycle that the ring edges set against its step
# counter, which starts at the core reset release, so each change follows a
# release one cycle later against the ring edges than the one before. The
# stream goes on for RESTART_TAIL symbols after the write, and the figure
# read in the pause must show bit 15 of a restarted average. With CONV_THR
# at 0 no switch starts.
RESTART_PHASES = 6
RESTART_LEAD = 240
RESTART_TAIL = 12
RESTART_DELAYS = (1, 2)
RESTART_HOLD = 300


def ring_aligned(cycle, offset):
    """First cycle at or after the given one that lies offset cycles after the
    first core edge following a ring edge."""
    edge = ring_edge_after(cycle * CORE_PERIOD_PS)
    return core_edge_after(ring_edge_ps(edge)) + offset


def build_mse_restart(scenario):
    configure(scenario, 0x33)
    scenario.write(0, ring.CONV_THR, 0)
    scenario.set_delay(3, RESTART_DELAYS[1], applies=False)
    scenario.carrier(0, profile(3, MODERATE, 0.3))
    scenario.carrier(1, profile(3, MODERATE, 0.3, sample_phases=(2, 1)))
    for n in range(RESTART_PHASES):
        assert_cycle = max([scenario.cursor, scenario.resume]
                           + [c + 100 for c in scenario.last_command.values()])
        release = ring_aligned(assert_cycle + RESTART_HOLD, n)
        scenario.core_reset(hold=release - assert_cycle)
        scenario.stream(RESTART_LEAD)
        scenario.traffic_delay(3, RESTART_DELAYS[n % 2])
        scenario.stream(RESTART_TAIL)
        scenario.read(0, ring.MSE0 + 3)
    scenario.status_reads()


def check_mse_restart(result):
    for segment in range(1, RESTART_PHASES + 1):
        require(not result.starts(segment, 0) and not result.starts(segment, 1), "a switch started")
        log = [event for event in result.cores[segment].carriers[1].delay_log
               if event[0] == "applied"]
        require(len(log) == 1, f"carrier 1 applied {len(log)} delay changes in segment {segment}")
    reads = result.reads(0, ring.MSE0 + 3)
    restarted = [line for line in reads if line.mask == 0x8000]
    require(len(restarted) > RESTART_PHASES and all(line.data == 0x8000 for line in restarted),
            "the figure of branch 3 is not read as restarted after each change")


# ============================================================================
# snapshots
# ============================================================================

def build_snapshots(scenario):
    shortest = scenario.params.swap_symbols
    arm_offset = scenario.params.grad_delay + 2
    configure(scenario, 0x23, step=9, epoch=5)
    scenario.read(1, ring.EPOCH)
    scenario.carrier(0, profile(3, MODERATE, 0.3))
    scenario.carrier(1, profile(2, STRONG, 0.3, sample_phases=(1, 0)))

    # Arms are written a symbol after the round of the previous update, and
    # before the next epoch ends.
    scenario.stream(shortest * 80 + arm_offset)
    for slot in range(1, 9):
        scenario.write_slices(ring.SNAP, slot)
        if slot == 1:
            scenario.read(1, ring.SNAP)
        scenario.stream(shortest)
    scenario.stream(shortest)
    scenario.write_slices(ring.SNAP, 1)
    scenario.stream(shortest)

    # Longer epochs from epoch 91 on leave quiet points for the reads: the
    # working set and the slots of the idle bank, then the other bank.
    scenario.write_slices(ring.EPOCH, 64)
    scenario.stream(3 + 30)
    for branch in range(4):
        scenario.read(branch + 1, ring.SNAP)
        scenario.read(branch + 1, ring.SNAP_INFO)
        scenario.read(branch + 1, ring.EPOCHS)
    scenario.tap_reads([(b, 0, tap) for tap in range(18) for b in range(4)])
    scenario.tap_reads([(b, slot, tap) for slot in (1, 2, 4, 6, 8) for tap in (7, 8, 9)
                        for b in range(4)])
    scenario.stream(64)
    scenario.tap_reads([(b, slot, tap) for slot in (3, 5, 7) for tap in (7, 8, 9)
                        for b in range(4)])

    # Waiting reads on every slice: slice 0's is replaced, the others are
    # served from the idle bank after the next swap.
    waiting = [scenario.write(branch + 1, ring.TAP_SEL, 2 | 8 << 8) for branch in range(4)]
    for branch in range(4):
        scenario.read(branch + 1, ring.TAP_STATUS)
    scenario.read(1, ring.TAP_SEL)
    scenario.tap_reads([(0, 0, 8)])

    # A working-set request on slice 1 reaches the slice as its waiting read is
    # served, and must replace it. Tap 12 comes up in the two cycles before the
    # read's result, as taps 9 to 14 do with three MACs.
    scenario.stream(64)
    race_request(scenario, 1, 0 | 12 << 8, waiting[1])
    for branch in (1, 2, 3):
        scenario.read(branch + 1, ring.TAP_STATUS)
        scenario.read(branch + 1, ring.TAP_I)
        scenario.read(branch + 1, ring.TAP_Q)

    # A result stands through later updates until the next request.
    scenario.tap_reads([(b, 0, 8) for b in range(4)])
    scenario.stream(2 * 64)
    for branch in range(4):
        scenario.read(branch + 1, ring.TAP_I)
        scenario.read(branch + 1, ring.TAP_Q)

    scenario.core_reset()
    scenario.wait(100)
    scenario.tap_reads([(b, 3, 8) for b in range(4)])
    scenario.read(1, ring.SNAP_INFO)

    # Slice 2 copies its first update to slot 4, whose bank is active from the
    # next swap. A read of slot 4 then waits, and a read of slot 6, which
    # holds no snapshot, meets it as it is served and must replace it.
    scenario.write(3, ring.SNAP, 4)
    scenario.stream(100)
    waiting = scenario.write(3, ring.TAP_SEL, 4 | 8 << 8)
    scenario.stream(40)
    race_request(scenario, 2, 6 | 8 << 8, waiting)
    scenario.read(3, ring.TAP_STATUS)
    scenario.read(3, ring.TAP_I)
    scenario.read(3, ring.TAP_Q)

    # Resets disarm SNAP: a core reset, a ring reset, then both in turn.
    scenario.write_slices(ring.SNAP, 5)
    scenario.core_reset()
    scenario.stream(150)
    snapshot_state_reads(scenario)

    scenario.write_slices(ring.SNAP, 7)
    ring_reset_in_pause(scenario)
    scenario.stream(150)
    snapshot_state_reads(scenario)

    # Two arms leave the command toggle where the ring reset puts it, so only
    # the reset itself can disarm the slice.
    scenario.write_slices(ring.SNAP, 2)
    scenario.write_slices(ring.SNAP, 6)
    ring_reset_in_pause(scenario)
    scenario.core_reset()
    scenario.stream(150)
    snapshot_state_reads(scenario)

    # EPOCH of slice 0 changes while the first symbol of an epoch reaches it,
    # so that epoch still takes the old length.
    scenario.write_slices(ring.EPOCH, shortest)
    scenario.core_reset()
    scenario.stream(shortest * 20)
    scenario.wait(TIMED_GAP)
    scenario.timed_write(1, ring.EPOCH, 33)
    scenario.stream(200)
    snapshot_state_reads(scenario)


def next_swap(scenario, branch, after):
    """Cycle at which the model sends the first symbol after the given cycle whose
    round swaps the banks of the slice, from the stimulus written so far."""
    design = Design(scenario.params)
    design.replay(scenario.samples, [copy.copy(line) for line in scenario.controls])
    sent = [s[3] for s in design.expected.symbols[branch >> 1] if s[0] == design.segment]
    swaps = [sent[j] for j in design.core.slices[branch].swap_rounds if sent[j] > after]
    require(swaps, f"no bank swap of slice {branch} after cycle {after}")
    return swaps[0]


def race_request(scenario, branch, data, waiting):
    """TAP_SEL placed against the snapshot read that waits on the slice from the
    given stamp, as the next bank swap serves it. Of the ring edges that can
    start the frame, the one whose busy flag falls nearest to that swap is
    taken, and the stamp in the middle of its ring cycle."""
    hop = branch + 1
    swap = next_swap(scenario, branch, waiting)

    def offset(stamp):
        edge = frame_start_edge(stamp) + hop + BUSY_FALL_WORDS
        return (RING_PHASE_PS + edge * RING_PERIOD_PS) / CORE_PERIOD_PS - swap

    stamps = range(swap - 80, swap)
    best = min(abs(offset(stamp)) for stamp in stamps)
    require(best < RACE_REACH, f"no ring edge lets a request meet the swap sent at cycle {swap}")
    chosen = [stamp for stamp in stamps if abs(offset(stamp)) == best]
    stamp = chosen[len(chosen) // 2]
    require(stamp - scenario.last_frame >= FRAME_GAP,
            f"race request at cycle {stamp} follows another frame too closely")
    scenario.frame_at(stamp, OP_WRITE, hop, ring.TAP_SEL, data, mask=0)
    scenario.last_frame = stamp
    scenario.last_command[hop] = stamp
    scenario.races.append((hop, stamp, data))
    return stamp


def snapshot_state_reads(scenario):
    for branch in range(4):
        scenario.read(branch + 1, ring.SNAP)
        scenario.read(branch + 1, ring.SNAP_INFO)


def ring_reset_in_pause(scenario):
    """Ring reset between two streams, then the configuration written again."""
    cycle = max(scenario.cursor, scenario.last_frame) + RING_RESET_GAP
    _, release = scenario.ring_reset(cycle, pause=True)
    scenario.wait_until(release)
    configure(scenario, 0x23, step=9, epoch=64)


def check_snapshots(result):
    release = result.cores[1].release_cycle
    values = {}
    for line in result.expected.reads:
        if line.address in (ring.TAP_I, ring.TAP_Q) and line.cycle < release:
            values.setdefault(line.hop, []).append(line.data)
    for hop, data in values.items():
        require(len(set(data)) > 8, f"slice {hop - 1} taps read back too uniform")
    info = result.reads(1, ring.SNAP_INFO)
    require(info[0].data >> 8 == 0xFF, "not every slot holds a snapshot")
    require(info[1].data == 0, "snapshots still valid after the core reset")
    for hop in range(1, 5):
        waiting = [line for line in result.reads(hop, ring.TAP_STATUS) if line.data == 0x8000]
        require(len(waiting) == 1, f"the read from the active bank of hop {hop} did not wait")
        late = [line.data for line in result.reads(hop, ring.SNAP_INFO)[-3:]]
        require(late == [0, 0, 0], f"a reset left SNAP armed on hop {hop}")

    # Each later request must meet a read that still waits in the model, and the
    # result must be ready. The working-set value may come from either side of
    # the swap, and only the bits that both sets share are compared.
    for hop, stamp, data in result.scenario.races:
        segment = sum(1 for core in result.cores[1:] if core.release_cycle < stamp)
        unit = result.cores[segment].slices[hop - 1]
        require((data & 0xF, data >> 8) in [new for _, new in unit.replaced_waiting],
                f"the request of cycle {stamp} at hop {hop} met no waiting read")
        after = [line for line in result.expected.reads if line.hop == hop and line.cycle > stamp]
        status = [line for line in after if line.address == ring.TAP_STATUS][0]
        require(status.data == 0x8001 and status.mask == 0xFFFF,
                f"the request of cycle {stamp} at hop {hop} is not expected ready")
        parts = {line.address for line in after if line.cycle < status.cycle + 2 * FRAME_GAP + 2}
        require({ring.TAP_I, ring.TAP_Q} <= parts,
                f"the value of the request of cycle {stamp} at hop {hop} is not read")

    # results read again after an update
    for hop in range(1, 5):
        parts = [line.data for line in result.expected.reads if line.hop == hop
                 and line.address in (ring.TAP_I, ring.TAP_Q) and line.cycle < release][-4:]
        require(parts[:2] == parts[2:], f"hop {hop} tap result changed without a request")
        unit = result.cores[0].slices[hop - 1]
        now = [part & 0xFFFF for part in unit.working[unit.active_bank][8]]
        require(now != parts[:2], f"tap 8 of hop {hop} did not move after its read")


# ============================================================================
# force_reset
# ============================================================================

# cycles a forced request waits, well past 2^14 and short of FORCE_TIMEOUT
LONG_WAIT = 30_000


def build_force_reset(scenario):
    configure(scenario, 0x43)
    scenario.carrier(0, profile(3, STRONG, 0.3))
    scenario.carrier(1, profile(4, MODERATE, 0.3, sample_phases=(1, 2)))
    scenario.stream(800)
    scenario.status_reads()

    # FORCE right after release
    _, release = scenario.core_reset()
    scenario.impair(1, 1, 0, gain=0.0, noise=40.0)
    scenario.wait_until(release + 40)
    request = scenario.write(0, ring.FORCE, 0b11)
    scenario.read(0, ring.STATUS)
    scenario.stream(1600)
    scenario.status_reads()

    # repeated request, then timeout
    scenario.wait_until(request + 20_000)
    scenario.write(0, ring.FORCE, 0b10)
    scenario.wait_until(request + 51_000)
    scenario.read(0, ring.STATUS)
    scenario.write(0, ring.CLEAR, 1)
    scenario.read(0, ring.STATUS)
    scenario.stream(300)
    scenario.status_reads()

    # A request that waits more than 2^14 cycles for convergence still starts.
    scenario.core_reset()
    scenario.stream(1200)
    scenario.status_reads()
    scenario.write(0, ring.CONV_THR, 0)
    request = scenario.force(0b10, mark=False)
    scenario.wait_until(request + LONG_WAIT // 2)
    scenario.read(0, ring.STATUS)
    scenario.wait_until(request + LONG_WAIT)
    scenario.read(0, ring.STATUS)
    scenario.write(0, ring.CONV_THR, 0x0080)
    scenario.stream(200)
    scenario.status_reads()


def check_force_reset(result):
    require(result.kinds(1, 0) == ["forced"], "carrier 0 needs the forced switch")
    require(result.starts(1, 0)[0][1] > 200, "the forced switch did not wait for convergence")
    require(not result.starts(1, 1), "carrier 1 switched onto a dead branch")
    dropped = result.events(1, 1, "dropped")
    require([event[2] for event in dropped] == ["timeout"], "carrier 1 request not timed out")
    status = [line.data for line in result.reads(0, ring.STATUS)]
    require(status[-7] & 0x0200 and not status[-6] & 0x0200, "CLEAR did not clear the flag")

    request = [event[1] for event in result.events(2, 1, "request")][0]
    start = result.starts(2, 1)
    require(start and start[0][2] == "forced" and start[0][3] - request > LONG_WAIT,
            "carrier 1 request did not start after its long wait")
    require(all(line & 0x0080 and not line & 0x0200 for line in status[-3:-1]),
            "carrier 1 request not pending through its wait")


# ============================================================================
# limits
# ============================================================================

LIMITS_FADE = 2000

# Main path of the returning branch as (delay, angle, gain): the delay puts
# the centre on tap 9, 8 or 7 (lanes 0, 2, 1), an angle of 180 degrees on its
# I part and 90 degrees on its Q part. Then the step sizes of slice 0 while
# the centre walks down and once it has settled.
NEGATIVE_CENTRES = ((2, 180, 0.28), (3, 90, 0.285), (1, 180, 0.285),
                    (2, 90, 0.28), (3, 180, 0.28), (1, 90, 0.28))
NEGATIVE_STEPS = (4, 9)
NEGATIVE_SYMBOLS = (2400, 1500)
NEGATIVE_EPOCH = 32


def build_limits(scenario):
    # The switching bits of CTRL stay 0 here, so that the run acts as in
    # release 1.3. The run ident writes them.
    for hop, address, data, final in (
            (0, ring.QAM, 0x0077, 0x0022), (0, ring.CTRL, 0xFFC3, 0x0000),
            (0, ring.DESKEW0, 0xFFFF, 0x0000), (0, ring.HOLDOFF, 0xFFFF, None),
            (0, ring.LEAK, 0x00FF, 0x0004), (0, ring.HYST, 0xFFFF, 0x0040),
            (0, ring.ID, 0x1234, None), (1, ring.STEP, 0x00FF, 0x000A),
            (1, ring.EPOCH, 0x0003, 0x0020), (1, ring.SLICE_ID, 0x0000, None)):
        scenario.write(hop, address, data)
        scenario.read(hop, address)
        if final is not None:
            scenario.write(hop, address, final)
            scenario.read(hop, address)
    scenario.write(1, ring.SNAP, 0x000C)
    scenario.read(1, ring.SNAP)
    for hop, address in ((0, 0x03), (0, 0x1F), (1, 0x0A), (4, 0x3F)):
        scenario.read(hop, address)

    # TAP_SEL keeps its request through writes to the other addresses.
    for hop in range(1, 5):
        scenario.write(hop, ring.TAP_SEL, 0x0305)
        for address, data in ((ring.SLICE_ID, 0x1234), (ring.TAP_I, 0x0A0B),
                              (ring.EPOCHS, 0x0102), (0x0A, 0x1F0F)):
            scenario.write(hop, address, data)
        scenario.read(hop, ring.TAP_SEL)

    # With LEAK at 11 the standby's average follows the wrong decisions of
    # the faded active for long, so the fade threshold is low and the
    # convergence threshold high.
    scenario.write(0, ring.FADE_THR, 0x0040)
    scenario.write(0, ring.CONV_THR, 0x0200)
    for branch in (1, 2, 3):
        scenario.write(branch + 1, ring.STEP, 10)
        scenario.write(branch + 1, ring.EPOCH, 32)

    # The averages settle with a short leak before LEAK goes to its limit.
    scenario.carrier(0, profile(2, MODERATE, 0.3))
    scenario.carrier(1, profile(2, STRONG, 0.3, sample_phases=(2, 1)))
    scenario.stream(900)
    scenario.status_reads()
    scenario.write(0, ring.LEAK, 0x000C)
    scenario.read(0, ring.LEAK)

    # The fade switch waits for the hold-off of 4,064 symbols. A shorter
    # HOLDOFF written at a pause then frees it at a known symbol.
    scenario.impair(0, 0, LIMITS_FADE - 900, gain=0.05, noise=25.0)
    scenario.stream(2900)
    scenario.status_reads()
    scenario.write(0, ring.HOLDOFF, 0x0080)
    scenario.stream(300)
    scenario.status_reads()

    # The main branch of carrier 0 returns weak and turned as the standby, so
    # one part of one centre tap of slice 0 settles just inside -2048 and the
    # taps beside it carry the rest of the gain. The path delay moves the
    # centre to each MAC lane in turn.
    scenario.write(0, ring.CTRL, 0x0001)
    scenario.write(0, ring.LEAK, 4)
    scenario.write(1, ring.EPOCH, NEGATIVE_EPOCH)
    for delay, degrees, gain in NEGATIVE_CENTRES:
        scenario.write(1, ring.STEP, NEGATIVE_STEPS[0])
        scenario.core_reset()
        path = (delay, polar(gain, degrees))
        scenario.carrier(0, profile(2, ((path,), MODERATE[1]), 0.3))
        scenario.stream(NEGATIVE_SYMBOLS[0])
        scenario.status_reads()
        scenario.write(1, ring.STEP, NEGATIVE_STEPS[1])
        scenario.stream(NEGATIVE_SYMBOLS[1])
        centre = 10 - delay
        scenario.tap_reads([(0, 0, tap) for tap in (centre - 1, centre, centre + 1)])
        scenario.status_reads()


def check_limits(result):
    require(result.kinds(0, 0) == ["fade"], "carrier 0 needs one fade switch")
    require(result.starts(0, 0)[0][1] == 3800 + result.scenario.params.apply_symbols,
            "carrier 0 switch not freed by HOLDOFF")
    blocked = [t for t in result.cores[0].carriers[0].controller.blocked if t > LIMITS_FADE]
    require(len(blocked) > 200, "the hold-off did not hold back the switch")
    require(not result.starts(0, 1), "carrier 1 switched")

    for segment, (delay, degrees, _) in enumerate(NEGATIVE_CENTRES, 1):
        require(result.cores[segment].carriers[0].controller.active == 1
                and not result.starts(segment, 0), "carrier 0 left its diversity branch")
        part = ring.TAP_I if degrees == 180 else ring.TAP_Q
        centre = to_signed(result.reads(1, part)[3 * segment - 2].data, 16)
        require(-2047 <= centre <= -2017,
                f"centre of segment {segment} at {centre}, not just inside -2048")
    for hop in range(1, 5):
        require(result.reads(hop, ring.TAP_SEL)[0].data == 0x0305,
                f"TAP_SEL of hop {hop} does not hold its request")


# ============================================================================
# qam
# ============================================================================

def build_qam(scenario):
    configure(scenario, 0x0070, steps=(10, 10, 12, 12), epochs=(32, 32, 64, 64))
    scenario.read(0, ring.QAM)
    scenario.carrier(0, profile(1, SEVERE, 0.3))
    scenario.carrier(1, profile(5, MILD, 0.25, sample_phases=(1, 2)))
    scenario.stream(3000)
    scenario.status_reads()
    for branch in range(4):
        scenario.read(branch + 1, ring.EPOCHS)


def check_qam(result):
    require(result.reads(0, ring.QAM)[0].data == 0x0051, "QAM does not clamp")
    for c in (0, 1):
        require(max(result.figures(0, c)) < CONVERGED, f"carrier {c} did not converge")


# ============================================================================
# qam_fade
# ============================================================================

# Carrier 0 at 4-QAM fades on its main branch under lockout, so the standby
# is measured against its own nearest points. Its noise is low, so that its
# soft symbols lie on the levels of those points. Slice 2 reads back a snapshot
# from its idle bank, one tap from each SRAM.
QAM_FADE = 700


def build_qam_fade(scenario):
    configure(scenario, 0x31)
    scenario.write(0, ring.CTRL, 0x0010, pause=True)
    scenario.carrier(0, profile(1, FAINT, 0.02))
    scenario.carrier(1, profile(3, MODERATE, 0.3, sample_phases=(2, 1)))
    scenario.stream(600)
    scenario.write(3, ring.SNAP, 1)
    scenario.stream(64)
    scenario.status_reads()
    scenario.tap_reads([(2, 1, 7), (2, 1, 8)])
    fade(scenario, 0, 0, 20, mark=False)
    scenario.stream(QAM_FADE)
    scenario.status_reads()


def check_qam_fade(result):
    require(not result.starts(0, 0), "carrier 0 switched under lockout")
    status = result.reads(0, ring.STATUS)[-1]
    require(status.mask & status.data & 0x0010, "carrier 0 is not in the fade state")
    require(result.cores[0].carriers[0].controller.held == (False, True),
            "the standby of carrier 0 is not held")
    ready = result.reads(3, ring.TAP_STATUS)
    require(ready and ready[-1].data == 0x8001 and ready[-1].mask == 0xFFFF,
            "the snapshot read of slice 2 is not ready")
    parts = [line for line in result.expected.reads if line.hop == 3
             and line.address in (ring.TAP_I, ring.TAP_Q)]
    require(len(parts) == 4 and all(line.mask == 0xFFFF for line in parts),
            "the snapshot taps of slice 2 are not compared")


# ============================================================================
# dead_branch
# ============================================================================

def build_dead_branch(scenario):
    configure(scenario, 0x45, steps=(12, 12, 10, 10), epochs=(64, 64, 32, 32))
    scenario.carrier(0, profile(5, MILD, 0.25))
    scenario.carrier(1, profile(4, MODERATE, 0.3, sample_phases=(2, 1)))
    scenario.stream(1200)
    scenario.status_reads()
    scenario.impair(0, 0, 300, gain=0.0, noise=30.0)
    scenario.stream(1200)
    scenario.status_reads()

    # diversity branch after reset
    scenario.write(0, ring.CTRL, 0x0001)
    scenario.read(0, ring.CTRL)
    scenario.core_reset()
    scenario.impair(0, 0, 0, gain=0.0, noise=30.0)
    scenario.stream(1500)
    scenario.status_reads()


def check_dead_branch(result):
    require(result.kinds(0, 0) == ["fade"], "carrier 0 needs a fade switch")
    require(not result.starts(1, 0), "carrier 0 switched after the reset")
    require(result.cores[1].carriers[0].controller.active == 1,
            "CTRL did not choose the diversity branch")
    require(result.active_figure(1, 0) < CONVERGED, "carrier 0 did not converge after the reset")


# ============================================================================
# slip
# ============================================================================

def build_slip(scenario):
    configure(scenario, 0x33, epoch=128)
    scenario.carrier(0, profile(3, STRONG, 0.3, phase=1))
    scenario.carrier(1, profile(3, MODERATE, 0.3, sample_phases=(2, 1)))
    scenario.stream(120)
    scenario.read(0, ring.MSE0)
    scenario.read(0, ring.MSE0 + 2)
    scenario.slip(0b01)
    scenario.stream(1800)
    scenario.status_reads()


def check_slip(result):
    require(result.reads(0, ring.MSE0)[0].data > 512, "carrier 0 converged before the slip")
    require(result.active_figure(0, 0) < CONVERGED, "carrier 0 did not converge after the slip")


# ============================================================================
# deskew_change
# ============================================================================

# start two symbols after the request, then k = 1 to 64
# symbols of a stream up to the one with k = 64 after a FORCE in the pause
SWAP_AFTER_FORCE = Parameters().apply_symbols + CROSSFADE_STEPS


def build_deskew_change(scenario):
    configure(scenario, 0x43)
    scenario.write(0, ring.DESKEW0, 20)
    scenario.write(0, ring.DESKEW0 + 1, 60)
    scenario.write(0, ring.DESKEW0 + 3, 16)
    scenario.delays = [20, 60, 0, 16]
    scenario.carrier(0, profile(3, STRONG, 0.3))
    scenario.carrier(1, profile(4, MODERATE, 0.3, sample_phases=(2, 1)))
    scenario.stream(1200)
    scenario.status_reads()

    # standby path changes
    scenario.shift(0, 1, 100, 6)
    scenario.shift(1, 1, 100, 12)
    scenario.stream(200)
    scenario.read(0, ring.MSE0 + 1)
    scenario.read(0, ring.MSE0 + 3)
    scenario.set_delay(1, 54, applies=True)
    scenario.set_delay(3, 4, applies=True)
    scenario.read(0, ring.MSE0 + 1)
    scenario.read(0, ring.MSE0 + 3)
    scenario.read(0, ring.DESKEW0 + 1)
    scenario.read(0, ring.DESKEW0 + 3)
    scenario.stream(800)
    scenario.status_reads()

    # Active delays: carrier 0 waits for the reset, carrier 1 for its swap.
    # With both thresholds at full scale no average steers a switch, so the
    # roles of carrier 1 move by FORCE alone and carrier 0 keeps its own.
    scenario.write(0, ring.FADE_THR, 0xFFFF)
    scenario.write(0, ring.CONV_THR, 0xFFFF)
    scenario.set_delay(0, 30, applies=False)
    scenario.set_delay(2, 2, applies=False)
    scenario.read(0, ring.MSE0)
    scenario.read(0, ring.DESKEW0)
    scenario.read(0, ring.DESKEW0 + 2)
    scenario.force(0b10, mark=False)

    # The stream pauses after the symbol with k = 64, so the swap and the
    # delay that waits for it fall between the same two symbols however far
    # the feeder runs ahead of the controller. Whether the monitor of branch 2
    # restarts before or after the update of that last symbol is left open,
    # so its figure is not read before the core reset.
    scenario.stream(SWAP_AFTER_FORCE)
    scenario.read(0, ring.STATUS)
    follow_pending_delay(scenario, 2, 0, 2)
    scenario.stream(300)
    old_standby_reads(scenario)

    # Branch 2 carries the symbols again through its new delay.
    scenario.force(0b10, mark=False)
    scenario.stream(300)
    old_standby_reads(scenario)
    scenario.write(0, ring.FADE_THR, 0x0200)
    scenario.write(0, ring.CONV_THR, 0x0080)
    scenario.core_reset()
    scenario.stream(1200)
    scenario.status_reads()


def follow_pending_delay(scenario, branch, old, new):
    """A pending delay applied between two streams moves the read pointer, and the
    path of the branch changes with it, so the branch stays aligned after one
    symbol."""
    c, antenna = branch >> 1, branch & 1
    scenario.shift(c, antenna, 0, old - new)
    scenario.streams[c].pointers[antenna] += old - new


def old_standby_reads(scenario):
    for address in (ring.MSE0, ring.MSE0 + 1, ring.MSE0 + 3, ring.STATUS, ring.SWITCHES):
        scenario.read(0, address)


def check_deskew_change(result):
    standby = [line.data for line in result.reads(0, ring.MSE0 + 1)]
    require(standby[1] > 256 and standby[2] == 0xFFFF, "standby delay did not restart its MSE")
    standby = [line.data for line in result.reads(0, ring.MSE0 + 3)]
    require(standby[1] > 256 and standby[2] == 0xFFFF,
            "carrier 1 standby delay did not restart its MSE")
    log = [event[:3] for event in result.cores[0].carriers[0].delay_log]
    require(("applied", 1, 54) in log, "standby delay not applied")
    require(("applied", 0, 30) not in log, "active delay applied before the reset")
    require(result.cores[0].carriers[0].feeder.pending_delays[0] == 30,
            "active delay not pending")
    require(result.cores[1].carriers[0].feeder.delays == [30, 54], "delays not taken at reset")
    require(max(result.figures(1, 0)) < CONVERGED, "carrier 0 did not converge after the reset")

    log = result.cores[0].carriers[1].delay_log
    require(("applied", 1, 4) in [event[:3] for event in log], "carrier 1 standby delay not applied")
    require(result.kinds(0, 1) == ["forced", "forced"], "carrier 1 needs two forced switches")
    swap = result.events(0, 1, "swap")[0][1]
    applied = [event[3] for event in log if event[:3] == ("applied", 0, 2)]
    require(applied and applied[0] == swap, "carrier 1 active delay not applied at its swap")
    before_pause = result.cores[0].carriers[1].trace[swap - 1]
    require(before_pause[2] == 64 and swap == 2200 + SWAP_AFTER_FORCE,
            "carrier 1 swap is not at the pause")
    require(result.cores[1].carriers[1].feeder.delays == [2, 4], "carrier 1 delays at reset")


# ============================================================================
# switch_counts
# ============================================================================

# A FORCE written in a pause starts the crossfade APPLY_SYMBOLS symbols into
# the next stream, so the symbol with k = 64 is the 67th. The stream ends one
# symbol later, so that the next FORCE finds the roles swapped and k at 0.
FORCED_STREAM = SWAP_AFTER_FORCE + 1
K64_SYMBOL = SWAP_AFTER_FORCE - 1

# The evaluation after symbol n + 64 swaps the roles, where n is the first
# symbol of the stream.
SWAP_SYMBOL = CROSSFADE_STEPS

# Carrier 0 passes 255 swaps, and carrier 1 is forced along on every 50th.
# The counts are read in the pause before the swap after the listed ones.
SATURATE_SWAPS = 260
CARRIER1_EVERY = 50
SATURATE_READS = (0, 1, 127, 128, 253, 254, 255, 256, 257, 258)
SATURATE_STATUS = (255, 256)

# The model leaves a STATUS bit uncompared while it changed in the last
# APPLY_SYMBOLS + 1 evaluations.
STATUS_SETTLE = Parameters().apply_symbols + 1

# On swap 100 both carriers swap in one cycle with the stream running on, and
# a read is stamped so that its value may be taken on either side of it.
TOGETHER_SWAP = 100
TOGETHER_SYMBOLS = 60
TOGETHER_READ = 105

# A read in the pause after a swap, stamped so that its value is younger than
# the latest edge at which the model lets the swap fall. The value may be 2 us
# old, 300 cycles at 6.666 ns.
COUNT_READ_GAP = -(-READ_AGE_PS // CORE_PERIOD_PS) + EVALUATION_LATENCY + SWAP_LATE + 10

# cycles into a stream at which a clear of the counts meets no swap, and
# after a swap of carrier 0 that leads carrier 1's by 20 symbols
CLEAR_INTO_STREAM = 120
CARRIER1_LAG = 20
CLEAR_BETWEEN = 40

# The core takes a symbol at the next round of its free-running step counter,
# so the sweep starts every stream on one phase of it, counted from the core
# reset release, and moves it in whole rounds. The swaps then follow the
# model's estimates at a fixed distance, and the ring edges fall at every
# phase against them.
RACE_PHASE = 0

# Each round moves the ring edges by the difference of a round and a ring
# period against the swaps, so this many rounds take them through a whole
# ring period. At 6.666 ns a round falls 4 ps short of a ring period, so the
# offset of the nearest ring edge moves by one cycle in about 1,700 rounds,
# and a race may wait up to 10,000 rounds (60,000 cycles) for its edge.
RACE_ROUNDS = -(-RING_PERIOD_PS // abs(RING_PERIOD_PS - Parameters().steps * CORE_PERIOD_PS))

# Offsets of the raced clears, from the clear's fifth core edge after word 3
# to the model's estimate of the swap. The bench places each swap from the
# east port by the latency tables, and with streams on RACE_PHASE it found
# the swap one cycle ahead of the estimate, so offset 1 puts the swap at the
# clear's fifth edge. A clear that acts at that edge meets it in its own
# cycle. The clears against a swap at 255, and against carrier 0 alone, are
# placed there, and the sweep takes every offset around it.
RACE_EDGE = 1

# The model holds each swap within 20 cycles of its estimate, so only
# offsets beyond that give one value.
RACE_OFFSETS = tuple(range(RACE_EDGE - 10, RACE_EDGE + 11))
RACE_CLEARED = -40
RACE_COUNTED = 40
RACE_LIMIT = 40

# The ring reset that cuts a CLEAR starts one and a half ring cycles after
# word 0; the one that races it follows word 3 by two core cycles.
CUT_AFTER_WORD0_PS = 60_000
RACE_AFTER_WORD3_PS = 15_000

# A CLEAR stamped this many cycles before a core reset acts, if at all, at
# about the assertion: word 3 is taken 16 to 21 cycles after the stamp.
CLEAR_BEFORE_CORE_RESET = 23


def clear_edge(stamp):
    """Fifth core edge after the ring edge at which the top node takes word 3 of a
    frame stamped at the given cycle."""
    return core_edge_after(ring_edge_ps(frame_start_edge(stamp) + 3)) + CLEAR_EDGES[0] - 1


def count_value(counts):
    return min(counts[0], COUNT_MAX) | min(counts[1], COUNT_MAX) << 8


class CountStimulus:
    """Stimulus of the switch_counts run, with the values that each read of the
    counts must have in the model, given by the rules of the interface."""

    def __init__(self, scenario):
        self.scenario = scenario
        self.toggle = 0
        self.counts_expected = []
        self.status_expected = []
        self.races = []
        self.outcome = None
        self.forces = []

    # ------------------------------------------------------------------------
    # Reads
    # ------------------------------------------------------------------------

    def read(self, earliest, values=None):
        """SWITCHES read outside the pause rules of the other core values. A read
        after a race expects the race's outcomes."""
        scenario = self.scenario
        scenario.frame(OP_READ, 0, ring.SWITCHES, mask=0xFFFF, earliest=earliest)
        line = scenario.controls[-1]
        if self.outcome is not None:
            values = self.outcome
            self.outcome = None
        if values is not None:
            self.counts_expected.append((line, set(values)))
        return line

    def read_after(self, values):
        return self.read(self.scenario.last_sample + COUNT_READ_GAP, values)

    def status(self, flags, active=None):
        """STATUS read in a pause, with the expected force_dropped bits and, if
        given, active branch bits."""
        self.scenario.read(0, ring.STATUS)
        self.status_expected.append((self.scenario.controls[-1], flags, active))

    # ------------------------------------------------------------------------
    # Swaps
    # ------------------------------------------------------------------------

    def force(self, carriers, symbols=FORCED_STREAM, read=None, rounds=None):
        """FORCE in a pause, then the stream of the crossfade. A read in the same
        pause shows the swaps before it. With rounds, the stream starts on
        RACE_PHASE of the step counter, that many rounds late. Returns the
        estimated swap cycle and the first sample cycle of the stream."""
        scenario = self.scenario
        last = scenario.last_sample
        steps = scenario.params.steps

        # A race waits ahead of its FORCE, which would otherwise time out, and
        # the read goes first so that the stream moves by whole rounds.
        if rounds is not None:
            if read is not None or self.outcome is not None:
                self.read(last + COUNT_READ_GAP, read)
                read = None
            origin = max(scenario.cursor, scenario.last_frame + FRAME_GAP, last + DRAIN_GAP)
            scenario.wait_until(origin + rounds * steps)
        stamp = scenario.write(0, ring.FORCE, carriers)
        if read is not None or self.outcome is not None:
            self.read(last + COUNT_READ_GAP, read)
        start = max(scenario.cursor, scenario.last_data_write + RESUME_GAP, scenario.resume,
                    scenario.release + RELEASE_EDGES)
        if rounds is not None:
            start += (RACE_PHASE - (start - scenario.release)) % steps
        scenario.wait_until(start)
        first = len(scenario.samples)
        begun, _ = scenario.stream(symbols)
        require(begun == start, f"stream at {begun} instead of {start}")
        sends = [self.sends(first, c) for c in (0, 1)]
        require(sends[0] == sends[1], "the carriers do not send their symbols together")
        self.forces.append((stamp, carriers))
        if symbols <= K64_SYMBOL:
            return None, start
        return sends[0][SWAP_SYMBOL] + EVALUATION_LATENCY, start

    def sends(self, first, carrier):
        """Cycles at which the model's feeder sends the symbols of a stream that
        starts after a pause."""
        scenario = self.scenario
        stamps = [[s[0] for s in scenario.samples[first:] if s[1] == 2 * carrier + a]
                  for a in (0, 1)]
        cycles = []
        for j in range(min(len(t) for t in stamps) // 2):
            ready = max(t[2 * j + 1] for t in stamps) + WRITE_LATENCY + 1
            if cycles:
                ready = max(ready, cycles[-1] + scenario.params.steps)
            cycles.append(ready)
        return cycles

    def dropped_force(self):
        """FORCE on carrier 1, and a second one inside its crossfade that is
        dropped and sets force_dropped."""
        scenario = self.scenario
        self.force(0b10, 30)
        scenario.write(0, ring.FORCE, 0b10)
        scenario.stream(FORCED_STREAM - 30)

    # ------------------------------------------------------------------------
    # Clears
    # ------------------------------------------------------------------------

    def clear(self, value, stamp=None):
        """CLEAR at the given stamp, or after the last swap has settled."""
        scenario = self.scenario
        if stamp is None:
            scenario.wait_until(scenario.last_sample + DRAIN_GAP)
            stamp = scenario.write(0, ring.CLEAR, value)
        else:
            require(stamp >= scenario.last_frame + FRAME_GAP, f"CLEAR at {stamp} too close")
            scenario.frame_at(stamp, OP_WRITE, 0, ring.CLEAR, value, mask=0)
            scenario.last_frame = stamp
            scenario.last_command[0] = stamp
        if value & 2:
            self.toggle ^= 1
        return stamp

    def race_stamps(self, estimate):
        """Stamps of a CLEAR near the estimated swap by the offset each gives."""
        scenario = self.scenario
        stamps = {}
        for stamp in range(max(scenario.last_frame + FRAME_GAP, estimate - 3 * RACE_LIMIT),
                           estimate + RACE_LIMIT):
            stamps.setdefault(estimate - clear_edge(stamp), stamp)
        return stamps

    def rounds_for(self, carriers, offsets, lead=0):
        """Fewest rounds of delay of the next forced stream that let a clear fall
        at one of the given offsets before the swap lead symbols ahead of the
        stream's own. A round of delay moves the whole stream and its swaps."""
        steps = self.scenario.params.steps
        trial = copy.deepcopy(self)
        estimate, _ = trial.force(carriers, rounds=0)
        for rounds in range(RACE_ROUNDS):
            if set(offsets) & set(trial.race_stamps(estimate + (rounds - lead) * steps)):
                return rounds
        raise RunError(f"no ring edge gives a clear at offsets {sorted(offsets)}")

    def race(self, estimate, offset, carriers=0b11, others=0):
        """CLEAR of the counts whose fifth core edge after word 3 falls offset
        cycles before the estimated swap of the raced carriers, or as near as the
        ring edges allow. The read after it must show each raced count at 0 if
        the model's swap window lies before the clear, at 1 if after it, and
        either if they meet, the raced carriers together. others gives the
        counts of the carriers not raced."""
        scenario = self.scenario
        stamps = self.race_stamps(estimate)
        achieved = min(stamps, key=lambda o: (abs(o - offset), o))
        stamp = stamps[achieved]
        self.clear(2, stamp)
        scenario.controls.append(Control(stamp, OP_RACE, data=carriers))

        outcomes = set()
        if achieved >= -SWAP_LATE:
            outcomes.add(carriers & 0x1 | (carriers & 0x2) << 7)
        if achieved <= SWAP_EARLY:
            outcomes.add(0)
        self.outcome = {value | others for value in outcomes}
        self.races.append((stamp, carriers, offset, achieved))
        return achieved

    # ------------------------------------------------------------------------
    # Ring resets
    # ------------------------------------------------------------------------

    def thresholds(self):
        """Both thresholds at full scale, so that no fade switches and a forced one
        starts whatever the standby's figure."""
        self.scenario.write(0, ring.FADE_THR, 0xFFFF)
        self.scenario.write(0, ring.CONV_THR, 0xFFFF)

    def ring_reset(self, cycle=None, time_ps=None):
        """Ring reset in a pause, asserted at cycle or at the first half core period
        boundary after time_ps, where the bench changes a reset."""
        scenario = self.scenario
        if time_ps is not None:
            cycle = -(-(time_ps + CORE_PERIOD_PS // 2) // CORE_PERIOD_PS)
        elif cycle is None:
            cycle = max(scenario.cursor, scenario.last_frame) + RING_RESET_GAP
        _, release = scenario.ring_reset(cycle, pause=True)
        self.toggle = 0
        return release

    def reads_after_ring_reset(self, release, values):
        """A read before the first refresh may return 0, one after it the counts.
        Both may fall in traffic."""
        scenario = self.scenario
        for stamp, expected in ((release + RING_SETTLE, set(values) | {0}),
                                (release + RING_SETTLE + 2 * FRAME_GAP, set(values))):
            require(stamp >= scenario.last_frame + FRAME_GAP, f"read at {stamp} too close")
            scenario.frame_at(stamp, OP_READ, 0, ring.SWITCHES)
            scenario.last_frame = stamp
            scenario.cursor = max(scenario.cursor, stamp)
            self.counts_expected.append((scenario.controls[-1], expected))
        self.thresholds()


def build_switch_counts(scenario):
    counts = CountStimulus(scenario)
    scenario.counts = counts
    counts.thresholds()
    scenario.carrier(0, profile(5, FAINT, 0.15))
    scenario.carrier(1, profile(5, FAINT, 0.15))
    scenario.stream(600)
    scenario.status_reads()

    # Carrier 0 past 255 swaps, with carrier 1 well below, so that neither a
    # wrap nor a carry into the other byte can hide.
    swaps = [0, 0]
    for n in range(1, SATURATE_SWAPS + 1):
        carriers = 0b11 if n % CARRIER1_EVERY == 0 else 0b01
        read = {count_value(swaps)} if n - 1 in SATURATE_READS else None
        symbols = FORCED_STREAM + (TOGETHER_SYMBOLS if n == TOGETHER_SWAP else 0)
        symbols += STATUS_SETTLE if n in SATURATE_STATUS else 0
        estimate, _ = counts.force(carriers, symbols, read=read)
        before = count_value(swaps)
        swaps = [swaps[0] + 1, swaps[1] + (carriers >> 1)]
        if n == TOGETHER_SWAP:
            stamp = estimate + TOGETHER_READ
            scenario.frame_at(stamp, OP_READ, 0, ring.SWITCHES, mask=0xFFFF)
            scenario.last_frame = stamp
            counts.counts_expected.append((scenario.controls[-1], {before, count_value(swaps)}))
        if n in SATURATE_STATUS:
            counts.status(0, n & 1 | (swaps[1] & 1) << 1)
    counts.read_after({count_value(swaps)})

    # force_dropped on carrier 1, then CLEAR of the flags alone in traffic
    counts.dropped_force()
    swaps[1] += 1
    counts.status(0b10)
    _, start = counts.force(0b01, read={count_value(swaps)})
    counts.clear(1, start + CLEAR_INTO_STREAM)
    counts.status(0)
    counts.read_after({count_value(swaps)})

    # a clear against swaps of both carriers, carrier 0 at 255
    estimate, _ = counts.force(0b11, rounds=counts.rounds_for(0b11, {RACE_EDGE}))
    require(counts.race(estimate, RACE_EDGE) == RACE_EDGE, "race at 255 off its offset")

    # CLEAR of the counts alone in traffic, then the next swap counted from 0
    counts.dropped_force()
    _, start = counts.force(0b01)
    counts.clear(2, start + CLEAR_INTO_STREAM)
    counts.read_after({0x0001})
    counts.status(0b10)

    # both commands in one write
    counts.clear(3)
    counts.status(0)
    counts.read_after({0x0000})

    # Each count on its own: carrier 0 swaps before the clear and carrier 1
    # after it, then carrier 0 against the clear.
    counts.force(0b01, CARRIER1_LAG)
    estimate, _ = counts.force(0b10)
    counts.clear(2, estimate - CARRIER1_LAG * scenario.params.steps + CLEAR_BETWEEN)
    counts.read_after({0x0100})
    counts.force(0b01, CARRIER1_LAG)
    estimate, _ = counts.force(0b10, rounds=counts.rounds_for(0b10, {RACE_EDGE}, CARRIER1_LAG))
    achieved = counts.race(estimate - CARRIER1_LAG * scenario.params.steps, RACE_EDGE,
                           carriers=0b01, others=0x0100)
    require(achieved == RACE_EDGE, "race of carrier 0 off its offset")
    counts.read_after(None)

    # Clears against swaps of both carriers in one cycle: one well after the
    # swap, then every offset across the edge, then one well before it. Each
    # race takes the smallest offset still missing that its ring edges give.
    estimate, _ = counts.force(0b11)
    counts.race(estimate, RACE_CLEARED)
    missing = set(RACE_OFFSETS)
    for i in range(RACE_LIMIT):
        if not missing:
            break
        estimate, _ = counts.force(0b11, rounds=counts.rounds_for(0b11, missing))
        offsets = missing & set(counts.race_stamps(estimate))
        missing.discard(counts.race(estimate, min(offsets) if offsets else min(missing)))
    require(not missing, f"no race clear at offsets {sorted(missing)}")
    estimate, _ = counts.force(0b11)
    counts.race(estimate, RACE_COUNTED)
    counts.read_after(None)

    # Ring resets: one that finds the toggle of the count clear at 1, one
    # that cuts a CLEAR short, one that follows word 3 of a CLEAR within six
    # core cycles, and one after a clear and a swap. The thresholds return to
    # their reset values, so each reset falls in a pause.
    counts.clear(2)
    counts.force(0b11)
    if not counts.toggle:
        counts.clear(2)
        counts.force(0b11)
    counts.force(0b01)
    release = counts.ring_reset()
    counts.reads_after_ring_reset(release, {0x0102})

    stamp = counts.clear(2)
    release = counts.ring_reset(time_ps=ring_edge_ps(frame_start_edge(stamp)) + CUT_AFTER_WORD0_PS)
    counts.reads_after_ring_reset(release, {0x0102})

    stamp = counts.clear(2)
    release = counts.ring_reset(
        time_ps=ring_edge_ps(frame_start_edge(stamp) + 3) + RACE_AFTER_WORD3_PS)
    counts.reads_after_ring_reset(release, {0x0102, 0x0000})

    counts.clear(2)
    counts.force(0b01)
    require(counts.toggle, "the last ring reset does not find the count toggle at 1")
    release = counts.ring_reset()
    counts.reads_after_ring_reset(release, {0x0001})

    # Core reset: a clear that meets the assertion, one during the reset, and
    # the toggle at 1 at the release. The counts restart from 0.
    counts.clear(2)
    counts.force(0b11)
    stamp = counts.clear(2, max(scenario.cursor, scenario.last_frame + FRAME_GAP))
    scenario.wait_until(stamp + CLEAR_BEFORE_CORE_RESET)

    # The scenario keeps a core reset clear of the last command, which a CLEAR
    # may meet.
    scenario.last_command[0] = -1000
    assert_cycle, _ = scenario.core_reset()
    require(assert_cycle == stamp + CLEAR_BEFORE_CORE_RESET, "the core reset misses the CLEAR")
    counts.clear(2, assert_cycle + 100)
    require(counts.toggle, "the core reset does not find the count toggle at 1")
    scenario.stream(600)
    scenario.status_reads()
    counts.counts_expected.append((scenario.controls[-1], {0x0000}))
    counts.force(0b01)
    counts.read_after({0x0001})
    scenario.status_reads()


def check_switch_counts(result):
    counts = result.scenario.counts
    core = result.cores[0]
    first_clear = core.count_clears[0].first
    saturated = [cycle for cycle in core.carriers[0].controller.swap_cycles if cycle < first_clear]
    require(len(saturated) > COUNT_MAX, f"carrier 0 swaps {len(saturated)} times before a clear")

    # Every FORCE but the dropped ones starts its crossfade APPLY_SYMBOLS
    # symbols into the stream after it.
    starts = set()
    for segment in range(len(result.cores)):
        for c in (0, 1):
            starts |= {(segment, c, event[1]) for event in result.starts(segment, c)}
    wanted = set()
    for stamp, carriers in counts.forces:
        segment = sum(1 for core in result.cores[1:] if core.release_cycle < stamp)
        for c in (0, 1):
            sent = [s[3] for s in result.expected.symbols[c] if s[0] == segment]
            if carriers >> c & 1:
                wanted.add((segment, c, sum(1 for cycle in sent if cycle < stamp)
                            + result.scenario.params.apply_symbols))
    require(starts == wanted, f"{len(starts - wanted)} crossfades start unforced or late, "
            f"{len(wanted - starts)} forced ones do not start")
    dropped = [e for s in range(len(result.cores)) for e in result.events(s, 1, "dropped")]
    require(len(dropped) == 2 and all(e[2] == "crossfade" for e in dropped),
            "carrier 1 needs two FORCE dropped inside a crossfade")

    for line, values in counts.counts_expected:
        model = {line.data} if line.op == OP_READ else {line.data, line.mask}
        require(line.op != OP_READ or line.mask == 0xFFFF, f"SWITCHES read at {line.cycle} masked")
        require(model == values, f"SWITCHES read at cycle {line.cycle}: the model gives "
                f"{sorted(model)}, the rules {sorted(values)}")
    for line, flags, active in counts.status_expected:
        require(line.mask & 0x0300 == 0x0300 and (line.data >> 8) & 3 == flags,
                f"STATUS read at cycle {line.cycle} does not show force_dropped {flags:02b}")
        require(active is None or (line.mask & 3 == 3 and line.data & 3 == active),
                f"STATUS read at cycle {line.cycle} does not show active {active}")

    open_races = [race for race in counts.races if -SWAP_EARLY <= race[3] <= SWAP_LATE]
    require(len(open_races) >= len(RACE_OFFSETS), "too few clears meet a swap")


# ============================================================================
# revert
# ============================================================================

# Fades as in workload, each of which ends after a while, so that the carrier
# may return to its preferred branch once that has converged again.
FADE_GAIN = 0.05
FADE_NOISE = 40.0
REVERT_HOLDOFF = 0x1A
REVERT_FADE = 400


def fade(scenario, c, antenna, after, symbols=None, mark=True):
    scenario.impair(c, antenna, after, gain=FADE_GAIN, noise=FADE_NOISE, mark=mark,
                    symbols=symbols)


def build_revert(scenario):
    configure(scenario, 0x34)
    scenario.write(0, ring.HOLDOFF, REVERT_HOLDOFF)

    # Carrier 0 prefers branch 0. Carrier 1 prefers branch 1 while it runs on
    # branch 0 from the core reset, so it returns as soon as branch 1 has
    # converged, with no fade.
    scenario.write(0, ring.CTRL, 0x000E, pause=True)
    scenario.read(0, ring.CTRL)
    scenario.carrier(0, profile(4, MODERATE, 0.3))
    scenario.carrier(1, profile(3, STRONG, 0.3, sample_phases=(2, 1)))
    fade(scenario, 0, 0, 600, symbols=REVERT_FADE)
    scenario.stream(1800)
    scenario.status_reads()

    # Carrier 1 fades off branch 1. A FORCE then waits for branch 1 to
    # converge, and the revertive switch that starts at that symbol takes it.
    fade(scenario, 1, 1, 100, symbols=2 * REVERT_FADE)
    scenario.stream(REVERT_FADE + 150)
    scenario.force(0b10, mark=False)
    scenario.read(0, ring.STATUS)
    scenario.stream(1000)
    scenario.status_reads()

    # With revertive switching off, carrier 0 stays off branch 0. The standby
    # trains on the faded decisions for a symbol more than in release 1.4, so
    # the fade lasts long enough for it to converge again.
    scenario.write(0, ring.CTRL, 0x000A, pause=True)
    fade(scenario, 0, 0, 100, symbols=3 * REVERT_FADE)
    scenario.stream(1800)
    scenario.status_reads()


def return_checks(result, c, start):
    """A return starts at the first evaluation at which the preferred branch is
    converged and the hold-off is over."""
    symbol = result.starts(0, c)[start][1] - result.scenario.params.apply_symbols
    trace = result.cores[0].carriers[c].trace
    figures, active, _, _ = trace[symbol]
    previous = trace[symbol - 1][0]
    swaps = [event[1] for event in result.events(0, c, "swap") if event[1] <= symbol]
    held = (swaps[-1] if swaps else 0) + 16 * REVERT_HOLDOFF - 1 == symbol
    require(figures[active ^ 1] < 0x80, f"carrier {c} returned to an unconverged branch")
    require(held or previous[active ^ 1] >= 0x80, f"carrier {c} returned later than it could")
    return held


def check_revert(result):
    require(result.kinds(0, 0) == ["fade", "revert", "fade"],
            "carrier 0 needs a fade switch, its return and a fade switch")
    require(result.kinds(0, 1) == ["revert", "fade", "forced"],
            "carrier 1 needs a return, a fade switch and a return with the FORCE")
    for c in (0, 1):
        require(result.cores[0].carriers[c].controller.active == 1,
                f"carrier {c} does not end on branch 1")
    held = [return_checks(result, c, start) for c, start in ((0, 1), (1, 0), (1, 2))]
    require(True in held and False in held,
            "no return waits for the hold-off, or none for convergence")
    request = result.events(0, 1, "request")
    require(request and result.starts(0, 1)[2][3] - request[0][1] > 500,
            "the FORCE on carrier 1 did not wait for branch 1")
    status = result.reads(0, ring.STATUS)[1]
    require(status.mask & status.data & 0x0080, "the FORCE on carrier 1 is not pending")
    counts = [line.data for line in result.reads(0, ring.SWITCHES)]
    require(counts[0] == 0x0102 and counts[-1] == 0x0303, "SWITCHES does not count every switch")
    for c in (0, 1):
        require(max(result.figures(0, c)) < CONVERGED, f"carrier {c} did not converge")


# ============================================================================
# lockout
# ============================================================================

# symbols to the first fade, symbols of each fade held back, and symbols of
# the crossfade before the CTRL write
LOCKOUT_FADE = 1100
LOCKOUT_HELD = 800
LOCKOUT_CROSSFADE = 30


def build_lockout(scenario):
    configure(scenario, 0x34)
    scenario.write(0, ring.HOLDOFF, 0x04)
    scenario.write(0, ring.CTRL, 0x0010, pause=True)
    scenario.carrier(0, profile(4, MODERATE, 0.3))
    scenario.carrier(1, profile(3, STRONG, 0.3, sample_phases=(2, 1)))

    # Carrier 0 keeps its faded branch under lockout until a FORCE.
    fade(scenario, 0, 0, LOCKOUT_FADE, symbols=LOCKOUT_HELD + 200, mark=False)
    scenario.stream(LOCKOUT_FADE + LOCKOUT_HELD)
    scenario.status_reads()
    scenario.force(0b01)
    scenario.stream(800)
    scenario.status_reads()

    # With revertive switching on, lockout also holds back the return to
    # branch 0, and then a fade switch off branch 1.
    scenario.write(0, ring.CTRL, 0x0014, pause=True)
    fade(scenario, 0, 1, 300, mark=False)
    scenario.stream(300 + LOCKOUT_HELD)
    scenario.status_reads()

    # Cleared lockout lets the return and the fade switch start together.
    scenario.write(0, ring.CTRL, 0x0004, pause=True)
    scenario.read(0, ring.CTRL)
    scenario.stream(300)
    scenario.status_reads()

    # Lockout set on carrier 1 inside its crossfade, which runs to its end
    scenario.force(0b10)
    scenario.stream(LOCKOUT_CROSSFADE)
    scenario.write(0, ring.CTRL, 0x0024, pause=True)
    scenario.stream(200)
    scenario.status_reads()


def check_lockout(result):
    require(result.kinds(0, 0) == ["forced", "fade"], "carrier 0 needs a forced and one more switch")
    require(result.kinds(0, 1) == ["forced"], "carrier 1 needs its forced switch")
    controller = result.cores[0].carriers[0].controller
    first = LOCKOUT_FADE + LOCKOUT_HELD
    require(len([t for t in controller.locked if t < first]) > 200,
            "lockout did not hold back the fade switch of branch 0")
    require(len([t for t in controller.locked if t > first + 800]) > 200,
            "lockout did not hold back the fade switch of branch 1")
    status = [line.data for line in result.reads(0, ring.STATUS)]
    require(status[0] & 0x0011 == 0x0010, "carrier 0 not faded on branch 0 under lockout")
    require(status[2] & 0x0011 == 0x0011, "carrier 0 not faded on branch 1 under lockout")
    require(result.reads(0, ring.MSE0)[1].data < 0x80,
            "branch 0 not converged while lockout held back the return")
    require(controller.active == 0, "carrier 0 did not return to branch 0")

    write = [line.cycle for line in result.scenario.controls
             if line.op == OP_WRITE and line.address == ring.CTRL and line.data == 0x0024][0]
    before = len([s for s in result.expected.symbols[1] if s[3] < write])
    swap = result.events(0, 1, "swap")
    require(swap and result.starts(0, 1)[0][1] < before < swap[0][1],
            "the CTRL write did not fall inside the crossfade of carrier 1")
    counts = [line.data for line in result.reads(0, ring.SWITCHES)]
    require(counts[-1] == 0x0102, "SWITCHES does not count every switch")


# ============================================================================
# ident
# ============================================================================

# Carrier 0 fades on branch 1 while the ring is in reset. The core keeps the
# lockout of its copy until the release, and then takes CTRL at 0.
IDENT_FADE = 1200
IDENT_HELD = 900


def build_ident(scenario):
    scenario.read(0, ring.ID)
    for data in (0xFFFF, 0x0014, 0x002B, 0x0000):
        scenario.write(0, ring.CTRL, data, pause=True)
        scenario.read(0, ring.CTRL)

    # A core reset keeps CTRL, whose bit 0 puts carrier 0 on branch 1.
    scenario.write(0, ring.CTRL, 0x0031, pause=True)
    scenario.core_reset()
    scenario.read(0, ring.CTRL)
    configure(scenario, 0x34)
    scenario.carrier(0, profile(4, MODERATE, 0.3))
    scenario.carrier(1, profile(3, STRONG, 0.3, sample_phases=(2, 1)))
    fade(scenario, 0, 1, IDENT_FADE)
    scenario.stream(IDENT_FADE)
    scenario.status_reads()

    first, last = scenario.stream(IDENT_HELD)
    start = first + HELD_START
    _, release = scenario.ring_reset(start, hold=last + HELD_TAIL - start, pause=True)
    scenario.wait_until(release)
    scenario.read(0, ring.CTRL)
    scenario.read(0, ring.ID)
    configure(scenario, 0x34)
    scenario.stream(300)
    scenario.status_reads()


def check_ident(result):
    ids = [line.data for line in result.reads(0, ring.ID)]
    require(ids == [ring.TOP_ID_VALUE] * 2, f"ID does not read {ring.TOP_ID_VALUE:#06x}")
    control = [line.data for line in result.reads(0, ring.CTRL)]
    require(control == [0x003F, 0x0014, 0x002B, 0x0000, 0x0031, 0x0000],
            "CTRL does not show its write rule and resets")
    controller = result.cores[1].carriers[0].controller
    assert_cycle, release = result.design.ring_resets[0]
    symbols = [s[3] for s in result.expected.symbols[0] if s[0] == 1]
    during = [t for t in controller.locked if assert_cycle < symbols[t] < release]
    require(len(during) > 200, "lockout did not hold back the fade switch in the ring reset")
    require(result.kinds(1, 0) == ["fade"] and result.starts(1, 0)[0][3] > release,
            "carrier 0 needs its fade switch after the ring reset")
    require(controller.active == 0, "carrier 0 did not leave branch 1, which CTRL chose")


# ============================================================================
# Stopped core clock (release 2.1)
# ============================================================================

def held_phase(scenario, cycle):
    """Phase count of the core bridge after the edge of the given cycle."""
    return (cycle - scenario.release - RELEASE_EDGES + 1) % PHASES


def refresh_edge(phase):
    """Edge after the start at which the refresh takes the copy."""
    return (REFRESH_PHASE - phase) % PHASES + 1


def pause_stop(scenario, phase, earliest=0):
    """First stamp in the pause after the last stream at which the clock stops
    with the given phase count held."""
    cycle = max(scenario.cursor, scenario.last_sample + DRAIN_GAP,
                scenario.last_frame + FRAME_GAP, earliest)
    while held_phase(scenario, cycle) != phase:
        cycle += 1
    return cycle


def follow_delay(scenario, branch, value):
    """A delay of a standby taken by the copy after a start, with no crossfade
    running, moves its read pointer. Its path stays, so the branch is out of
    line until the delay is written back."""
    stream = scenario.streams[branch >> 1]
    stream.pointers[branch & 1] += scenario.delays[branch] - value
    scenario.delays[branch] = value


# ----------------------------------------------------------------------------
# clock_stop
# ----------------------------------------------------------------------------

# A short leak lets a restarted standby average settle within a short
# stream. No switch starts, since no standby is ever converged.
STOP_LEAK = 2
PROBE_SYMBOLS = 40

# The clock stops at an edge after the ring edge that takes the given word
# of a write started with the clock running: words 0 to 3, and the edge of
# the flag's fall (5).
WORD_OFFSETS = {0: range(6), 1: range(6), 2: range(6), 3: range(6), 5: range(2)}
POSITIONS = ("before", 0, 1, 2, 3, 5, "several", "several started")

# A stop follows the last by more than the longest wait for its copy.
STOP_SPACING = PHASES + 8


def probe_pair(scenario, phase):
    """A standby delay written with the clock stopped and written back before
    the refresh, and one written back just after it. The first copy leaves the
    average of branch 1 as it was, the second restarts that of branch 3."""
    edge = refresh_edge(phase)
    early = pause_stop(scenario, phase)
    if edge > 1:
        scenario.clock_stop(early, [(0, ring.DESKEW0 + 1, 1)], pause=True)
        scenario.clock_stop(early + edge - 1, [(0, ring.DESKEW0 + 1, 0)], pause=True)
    late = early + PHASES
    scenario.clock_stop(late, [(0, ring.DESKEW0 + 3, 1)], pause=True)
    scenario.clock_stop(late + edge, [(0, ring.DESKEW0 + 3, 0)], pause=True)
    scenario.read(0, ring.MSE0 + 1)
    scenario.read(0, ring.MSE0 + 3)


def word_stop(scenario, word, phases, earliest):
    """A write started with the clock running, and the first stop within the
    given word whose phase is still wanted."""
    first = max(earliest, scenario.cursor, scenario.last_frame + FRAME_GAP)
    for stamp in range(first, first + 4 * PHASES):
        edge = core_edge_after(ring_edge_ps(frame_start_edge(stamp) + word))
        for offset in WORD_OFFSETS[word]:
            if held_phase(scenario, edge + offset) in phases:
                return stamp, edge + offset
    raise RunError(f"no stop in word {word} reaches the wanted phases")


def position_stops(scenario, position, toggles):
    """The clock stops at every phase, at one position against a write."""
    wanted = set(range(PHASES))
    next_stop = scenario.cursor
    next_write = scenario.cursor
    while wanted:
        delay1 = toggles["delay1"] ^ 1
        delay3 = toggles["delay3"] ^ 1
        leak = STOP_LEAK + 1 if toggles["leak"] == STOP_LEAK else STOP_LEAK
        if position in ("before", "several"):
            stop = max(next_stop, scenario.last_frame + FRAME_GAP)
            while held_phase(scenario, stop) not in wanted:
                stop += 1
            writes = [(0, ring.DESKEW0 + 1, delay1)]
            if position == "several":
                writes += [(0, ring.LEAK, leak), (0, ring.DESKEW0 + 3, delay3)]
        else:
            word = 1 if position == "several started" else position
            stamp, stop = word_stop(scenario, word, wanted, next_write)
            scenario.cursor = stamp
            require(scenario.write(0, ring.DESKEW0 + 1, delay1) == stamp,
                    f"write at cycle {stamp} moved")
            writes = []
            if position == "several started":
                writes = [(0, ring.LEAK, leak), (0, ring.DESKEW0 + 3, delay3)]
        wanted.discard(held_phase(scenario, stop))
        scenario.clock_stop(stop, writes, pause=True)
        follow_delay(scenario, 1, delay1)
        toggles["delay1"] = delay1
        if len(writes) > 1:
            follow_delay(scenario, 3, delay3)
            toggles["delay3"] = delay3
            toggles["leak"] = leak
        next_write = stop + PHASES + 1
        next_stop = stop + STOP_SPACING
        scenario.cursor = next_write


def build_clock_stop(scenario):
    configure(scenario, 0x33, epoch=64)
    scenario.write(0, ring.FADE_THR, 0xFFFF)
    scenario.write(0, ring.CONV_THR, 0)
    scenario.carrier(0, profile(3, MODERATE, 0.3))
    scenario.carrier(1, profile(3, MILD, 0.3, sample_phases=(1, 2)))
    scenario.stream(800)
    scenario.write(0, ring.LEAK, STOP_LEAK)
    scenario.stream(100)
    scenario.status_reads()

    for phase in range(PHASES):
        scenario.stream(PROBE_SYMBOLS)
        probe_pair(scenario, phase)

    # every phase at each position, in one pause per position
    toggles = {"delay1": 0, "delay3": 0, "leak": STOP_LEAK}
    for position in POSITIONS:
        scenario.stream(PROBE_SYMBOLS)
        scenario.wait_until(scenario.last_sample + DRAIN_GAP)
        position_stops(scenario, position, toggles)
        scenario.read(0, ring.MSE0 + 1)
    for branch, name in ((1, "delay1"), (3, "delay3")):
        if toggles[name]:
            stop = pause_stop(scenario, 0)
            scenario.clock_stop(stop, [(0, ring.DESKEW0 + branch, 0)], pause=True)
            follow_delay(scenario, branch, 0)
    scenario.stream(300)
    scenario.status_reads()


def check_clock_stop(result):
    stops = [c.cycle for c in result.scenario.controls if c.op == OP_CLOCK_STOP]
    require(len(stops) >= PHASES * (2 + len(POSITIONS)), f"only {len(stops)} clock stops")
    for c in (0, 1):
        require(not result.starts(0, c), f"carrier {c} switched")
    figures = [line.data for line in result.reads(0, ring.MSE0 + 1)][1:PHASES + 1]
    require(all(figure < 0x8000 for figure in figures),
            "a delay written back before the refresh restarted the average of branch 1")
    figures = [line.data for line in result.reads(0, ring.MSE0 + 3)][1:PHASES + 1]
    require(all(figure == 0xFFFF for figure in figures),
            "a delay written back after the refresh left the average of branch 3")


# ----------------------------------------------------------------------------
# stop_force
# ----------------------------------------------------------------------------

# Both branches of carrier 0 settle between the two thresholds, so a forced
# request starts against 0x0080 and waits against 0x0040. A long leak keeps
# the figures there.
FORCE_NOISE = 1.05
FORCE_LEAK = 8
CONV_HIGH = 0x0080
CONV_LOW = 0x0040

# Each stream first carries the crossfade of the request before, and the
# clock stops well after it, with symbols in flight.
FORCE_SYMBOLS = 150
FORCE_STOP_SYMBOLS = 90
FORCE_STOP_MARGIN = 200


def build_stop_force(scenario):
    configure(scenario, 0x33, epoch=64)
    scenario.write(0, ring.LEAK, 4)
    scenario.carrier(0, profile(3, MODERATE, FORCE_NOISE))
    scenario.carrier(1, profile(3, MILD, 0.3, sample_phases=(1, 2)))
    scenario.stream(600)
    scenario.write(0, ring.LEAK, FORCE_LEAK)
    scenario.stream(900)
    scenario.status_reads()

    steps = scenario.params.steps
    for phase in range(PHASES):
        first, last = scenario.stream(FORCE_SYMBOLS)
        stop = first + FORCE_STOP_SYMBOLS * steps
        while held_phase(scenario, stop) != phase:
            stop += 1
        require(stop < last - FORCE_STOP_MARGIN, f"stop at cycle {stop} too near the pause")
        scenario.clock_stop(stop, [(0, ring.CONV_THR, CONV_LOW), (0, ring.FORCE, 0b01)])
        scenario.read(0, ring.STATUS)
        scenario.write(0, ring.CONV_THR, CONV_HIGH)
    scenario.stream(FORCE_SYMBOLS)
    scenario.status_reads()


def check_stop_force(result):
    require(result.kinds(0, 0) == ["forced"] * PHASES,
            f"carrier 0 has {len(result.kinds(0, 0))} starts, {PHASES} forced ones expected")
    require(not result.starts(0, 1), "carrier 1 switched")
    require(not result.events(0, 0, "dropped"), "a forced request was dropped")
    restores = [c.cycle for c in result.scenario.controls
                if c.op == OP_WRITE and c.address == ring.CONV_THR and c.data == CONV_HIGH]
    starts = [event[3] for event in result.starts(0, 0)]
    require(len(restores) == PHASES and all(a < b for a, b in zip(restores, starts)),
            "a forced request started before the threshold was raised again")
    status = [line for line in result.reads(0, ring.STATUS)][1:PHASES + 1]
    require(all(line.mask & 0x0044 == 0x0044 and line.data & 0x0044 == 0x0040 for line in status),
            "STATUS does not show the request pending without a crossfade")


# ----------------------------------------------------------------------------
# stop_twice
# ----------------------------------------------------------------------------

# phases held at the stops, each with a refresh late after the start
TWICE_PHASES = (30, 41, 52, 63)


def build_stop_twice(scenario):
    configure(scenario, 0x33, epoch=64)
    scenario.carrier(0, profile(3, MODERATE, 0.3))
    scenario.carrier(1, profile(3, MILD, 0.3, sample_phases=(1, 2)))
    scenario.stream(1200)
    scenario.status_reads()

    # FORCE bit 0 twice, with a standby delay of carrier 1 that the refresh takes
    stop = pause_stop(scenario, TWICE_PHASES[0])
    scenario.clock_stop(stop, [(0, ring.FORCE, 0b01), (0, ring.FORCE, 0b01),
                               (0, ring.DESKEW0 + 3, 2)], pause=True)
    follow_delay(scenario, 3, 2)
    scenario.read(0, ring.STATUS)
    scenario.stream(200)

    # SLIP bit 0 twice
    stop = pause_stop(scenario, TWICE_PHASES[1])
    scenario.clock_stop(stop, [(0, ring.SLIP, 0b01), (0, ring.SLIP, 0b01),
                               (0, ring.DESKEW0 + 3, 0)], pause=True)
    follow_delay(scenario, 3, 0)
    scenario.stream(200)
    scenario.status_reads()

    # force_dropped set by a FORCE in a crossfade, then CLEAR bit 0 twice
    scenario.force(0b01, mark=False)
    scenario.stream(20)
    scenario.write(0, ring.FORCE, 0b01)
    scenario.stream(100)
    scenario.read(0, ring.STATUS)
    stop = pause_stop(scenario, TWICE_PHASES[2])
    scenario.clock_stop(stop, [(0, ring.CLEAR, 0b01), (0, ring.CLEAR, 0b01),
                               (0, ring.DESKEW0 + 3, 2)], pause=True)
    follow_delay(scenario, 3, 2)
    scenario.read(0, ring.STATUS)
    scenario.write(0, ring.CLEAR, 0b01)
    scenario.read(0, ring.STATUS)

    # FORCE bit 0 once acts once
    stop = pause_stop(scenario, TWICE_PHASES[3])
    scenario.clock_stop(stop, [(0, ring.FORCE, 0b01), (0, ring.DESKEW0 + 3, 0)], pause=True)
    follow_delay(scenario, 3, 0)
    scenario.stream(200)
    scenario.status_reads()


def check_stop_twice(result):
    require(result.kinds(0, 0) == ["forced", "forced"],
            "carrier 0 needs the two forced switches of single writes")
    requests = [event[1] for event in result.events(0, 0, "request")]
    stops = [c.cycle for c in result.scenario.controls if c.op == OP_CLOCK_STOP]
    require(len(requests) == 2 and requests[0] < stops[2] < stops[3] < requests[1],
            "FORCE written twice with the clock stopped made a request")
    status = [line.data for line in result.reads(0, ring.STATUS)]
    require(not status[1] & 0x0040, "STATUS shows a request after FORCE written twice")
    require(status[-4] & 0x0100 and status[-3] & 0x0100 and not status[-2] & 0x0100,
            "CLEAR written twice cleared force_dropped, or CLEAR once did not")
    require(result.cores[0].carriers[0].feeder.slips == 0, "SLIP written twice slipped")


def follow_slip(scenario, carriers, written=False):
    """The paths of the carrier grow by a sample, which the slip takes up, so
    that the symbols stay aligned to the pairs. A slip that acts after the start
    moves the stream's read pointers as a SLIP written with the clock running
    does."""
    for c in (0, 1):
        if carriers >> c & 1:
            for antenna in (0, 1):
                scenario.shift(c, antenna, 0, 1)
            if not written:
                stream = scenario.streams[c]
                stream.pointers = [pointer + 1 for pointer in stream.pointers]
    if written:
        scenario.slip(carriers)


def quiet_stop(scenario, phase=None):
    """Stamp in a pause, late enough after the last symbol and command for a read
    of a core value and a core reset."""
    earliest = max([scenario.last_sample + READ_GAP_STOP, scenario.resume]
                   + [stamp + COMMAND_GAP_STOP for stamp in scenario.last_command.values()])
    if phase is None:
        return max(scenario.cursor, scenario.last_frame + FRAME_GAP, earliest)
    return pause_stop(scenario, phase, earliest)


# cycles from the last sample and from the last command to a stop that reads a
# core value or resets the core
READ_GAP_STOP = 460
COMMAND_GAP_STOP = 440


# ----------------------------------------------------------------------------
# stop_ring_reset
# ----------------------------------------------------------------------------

# The leak is set away from its reset value before each ring reset with the
# clock stopped, so that the reset value reaching the copy shows in the
# figures. The last stop holds a phase whose refresh comes late.
RING_STOP_LEAK = 4
RING_STOP_PHASE = 30
RING_STOP_SLIPS = 3
RESET_VALUES_SYMBOLS = 20


def reset_values_stream(scenario):
    """A short stream on the reset values that the copy took after the start,
    whose figures show the leak, then the configuration of the run again."""
    scenario.stream(RESET_VALUES_SYMBOLS)
    scenario.status_reads()
    configure(scenario, 0x33, epoch=64)


def build_stop_ring_reset(scenario):
    configure(scenario, 0x33, epoch=64)
    scenario.carrier(0, profile(3, MODERATE, 0.3))
    scenario.carrier(1, profile(3, MILD, 0.3, sample_phases=(1, 2)))
    scenario.stream(1200)
    scenario.status_reads()

    # CLEAR bit 1, FORCE bit 0 and SLIP bit 0 an odd number of times, then a
    # ring reset with the clock running
    scenario.write(0, ring.CLEAR, 0b10)
    scenario.force(0b01, mark=False)
    scenario.stream(200)
    for _ in range(RING_STOP_SLIPS):
        follow_slip(scenario, 0b01, written=True)
    scenario.stream(200)
    scenario.status_reads()
    cycle = max(scenario.cursor, scenario.last_frame) + RING_RESET_GAP
    _, release = scenario.ring_reset(cycle, pause=True)
    scenario.wait_until(release)
    configure(scenario, 0x33, epoch=64)
    scenario.stream(300)
    scenario.status_reads()

    # the same commands once more, then a ring reset with the clock stopped
    scenario.write(0, ring.LEAK, RING_STOP_LEAK)
    scenario.write(0, ring.CLEAR, 0b10)
    scenario.force(0b01, mark=False)
    scenario.stream(200)
    follow_slip(scenario, 0b01, written=True)
    scenario.stream(200)
    scenario.status_reads()
    scenario.read(0, ring.LEAK)
    stop = quiet_stop(scenario)
    scenario.clock_stop(stop, ["ring_assert", "ring_release", ("read", 0, ring.STATUS),
                               ("read", 0, ring.SWITCHES), ("read", 0, ring.MSE0),
                               ("read", 0, ring.LEAK)], pause=True)
    follow_slip(scenario, 0b01)
    scenario.read(0, ring.SWITCHES)
    scenario.read(0, ring.STATUS)
    reset_values_stream(scenario)
    scenario.stream(300)
    scenario.status_reads()

    # with no toggle to arrive, the refresh takes the reset values
    scenario.write(0, ring.LEAK, RING_STOP_LEAK)
    scenario.stream(200)
    stop = quiet_stop(scenario, RING_STOP_PHASE)
    scenario.clock_stop(stop, ["ring_assert", "ring_release"], pause=True)
    reset_values_stream(scenario)
    scenario.stream(300)
    scenario.status_reads()
    scenario.read(0, ring.LEAK)


def check_stop_ring_reset(result):
    stops = [c.cycle for c in result.scenario.controls if c.op == OP_CLOCK_STOP]
    requests = [event[1] for event in result.events(0, 0, "request")]
    require(result.kinds(0, 0) == ["forced"] * 3 and len(requests) == 3
            and requests[1] < stops[0] < requests[2],
            "carrier 0 needs the forced switches of two writes and of the ring reset with the "
            "clock stopped, and none of the ring reset with it running")
    require(not result.starts(0, 1), "carrier 1 switched")
    require(result.cores[0].carriers[0].feeder.slips == RING_STOP_SLIPS + 2,
            "carrier 0 needs the slips of the writes and of the ring reset with the clock stopped")
    counts = [line.data for line in result.reads(0, ring.SWITCHES)]
    require(counts == [0, 1, 1, 1, 0, 0, 0, 1, 1, 1],
            "SWITCHES does not show the clears of the writes and of the stopped ring reset alone")
    stopped = [line for line in result.expected.reads if line.cycle == stops[0]]
    require([(line.address, line.data) for line in stopped]
            == [(ring.STATUS, 0), (ring.SWITCHES, 0), (ring.MSE0, 0), (ring.LEAK, 6)],
            "reads with the clock stopped after the ring reset")
    leak = [line.data for line in result.reads(0, ring.LEAK)]
    require(leak == [RING_STOP_LEAK, 6, 6], "LEAK does not return to its reset value")
    after = [line.data for line in result.reads(0, ring.STATUS) if line.cycle > stops[0]][0]
    require(after & 0x0041 == 0x0040, "STATUS does not show the request of the ring reset")
    figures = [line.data for line in result.reads(0, ring.MSE0) if line.cycle > stops[0]]
    require(figures[0] > 0x100, "the figures after the stop do not show the reset values")


# ----------------------------------------------------------------------------
# stop_core_reset
# ----------------------------------------------------------------------------

# The core reset is released with the clock stopped, and then this many
# cycles after the start.
CORE_STOP_RELEASE = 20


def build_stop_core_reset(scenario):
    configure(scenario, 0x33, epoch=64)
    scenario.carrier(0, profile(3, MODERATE, 0.3))
    scenario.carrier(1, profile(3, MILD, 0.3, sample_phases=(1, 2)))
    scenario.stream(1200)
    scenario.status_reads()

    # CTRL and HOLDOFF written in the reset reach the first copy, FORCE is
    # discarded
    stop = quiet_stop(scenario)
    scenario.clock_stop(stop, ["core_assert", (0, ring.CTRL, 0x0001), (0, ring.HOLDOFF, 0x0020),
                               (0, ring.FORCE, 0b01), "core_release"], pause=True)
    scenario.stream(1200)
    scenario.status_reads()
    scenario.read(0, ring.CTRL)

    stop = quiet_stop(scenario)
    scenario.clock_stop(stop, ["core_assert", (0, ring.CTRL, 0x0000), (0, ring.HOLDOFF, 0x0030),
                               (0, ring.FORCE, 0b10)], pause=True)
    scenario.core_release(stop + CORE_STOP_RELEASE)
    scenario.stream(1200)
    scenario.status_reads()
    scenario.read(0, ring.HOLDOFF)


def check_stop_core_reset(result):
    require(len(result.cores) == 3, "two core resets are needed")
    stops = [c.cycle for c in result.scenario.controls if c.op == OP_CLOCK_STOP]
    require(result.cores[1].release_cycle == stops[0] + 1
            and result.cores[2].release_cycle == stops[1] + CORE_STOP_RELEASE,
            "a release with the clock stopped and one after the start")
    for segment in range(3):
        for c in (0, 1):
            require(not result.starts(segment, c), f"carrier {c} switched in segment {segment}")
            require(not result.events(segment, c, "request"),
                    f"a FORCE written in the reset reached carrier {c}")
    require([core.carriers[0].controller.active for core in result.cores] == [0, 1, 0],
            "carrier 0 does not start on the branch of CTRL written in the reset")
    status = [line.data for line in result.reads(0, ring.STATUS)]
    require([value & 0x00C3 for value in status] == [0, 1, 0],
            "STATUS does not show the active branches of CTRL and no request")
    require(result.reads(0, ring.HOLDOFF)[0].data == 0x0030, "HOLDOFF written in the reset")


# ----------------------------------------------------------------------------
# stop_commands
# ----------------------------------------------------------------------------

# A stop falls this many symbols into a forced crossfade. The slice taps
# named below are requested before a stop and in it.
CROSSFADE_STOP_SYMBOLS = 30
COMMAND_TAP = 4
STOPPED_TAPS = (9, 12)
STOPPED_SNAPS = (3, 5)


def dropped_force_stop(scenario, writes):
    """FORCE and CLEAR bit 0 written with the clock stopped in a forced
    crossfade, and force_dropped read before and after a CLEAR that clears it."""
    scenario.force(0b01, mark=False)
    first, last = scenario.stream(150)
    scenario.clock_stop(first + CROSSFADE_STOP_SYMBOLS * scenario.params.steps, writes)
    scenario.read(0, ring.STATUS)
    scenario.write(0, ring.CLEAR, 0b01)
    scenario.read(0, ring.STATUS)


def build_stop_commands(scenario):
    configure(scenario, 0x33, epoch=64)
    scenario.carrier(0, profile(3, MODERATE, 0.3))
    scenario.carrier(1, profile(3, MILD, 0.3, sample_phases=(1, 2)))
    scenario.stream(1200)
    scenario.status_reads()

    # A FORCE dropped in a crossfade sets force_dropped in the cycle of the
    # CLEAR, so the flag stays set, in either order.
    dropped_force_stop(scenario, [(0, ring.FORCE, 0b01), (0, ring.CLEAR, 0b01)])
    dropped_force_stop(scenario, [(0, ring.CLEAR, 0b01), (0, ring.FORCE, 0b01)])
    scenario.stream(200)
    scenario.status_reads()

    # core values read with the clock stopped, then FORCE of both carriers and
    # SLIP of carrier 1
    stop = quiet_stop(scenario)
    scenario.clock_stop(stop, [("read", 0, ring.MSE0), ("read", 0, ring.STATUS),
                               ("read", 0, ring.SWITCHES), (0, ring.FORCE, 0b11),
                               (0, ring.SLIP, 0b10)], pause=True)
    follow_slip(scenario, 0b10)
    scenario.read(0, ring.STATUS)
    scenario.stream(300)
    scenario.status_reads()

    # SNAP and TAP_SEL of slice 0 written twice each
    scenario.tap_reads([(0, 0, COMMAND_TAP)])
    scenario.read(1, ring.SNAP_INFO)
    stop = quiet_stop(scenario)
    writes = [(1, ring.SNAP, slot) for slot in STOPPED_SNAPS]
    writes += [(1, ring.TAP_SEL, tap << 8) for tap in STOPPED_TAPS]
    scenario.clock_stop(stop, writes, pause=True)
    for address in (ring.SNAP, ring.TAP_SEL, ring.TAP_STATUS, ring.TAP_I, ring.TAP_Q):
        scenario.read(1, address)
    scenario.stream(200)
    for address in (ring.SNAP, ring.SNAP_INFO, ring.TAP_STATUS, ring.TAP_I, ring.TAP_Q):
        scenario.read(1, address)


def check_stop_commands(result):
    require(result.kinds(0, 0) == ["forced"] * 3 and result.kinds(0, 1) == ["forced"],
            "both carriers need the forced switch of FORCE 0x3")
    require(len(result.events(0, 0, "dropped")) == 2, "carrier 0 needs two dropped requests")
    stops = [c.cycle for c in result.scenario.controls if c.op == OP_CLOCK_STOP]
    first_request = [event[1] for event in result.events(0, 1, "request")][0]
    require(first_request == stops[2] + COMMAND_EDGE, "FORCE of carrier 1 does not act at edge 5")
    status = [line.data for line in result.reads(0, ring.STATUS)]
    require([value >> 8 & 1 for value in status[1:5]] == [1, 0, 1, 0],
            "force_dropped is not set through the CLEAR of its own cycle, or not cleared")
    stopped = {line.address: line for line in result.expected.reads if line.cycle == stops[2]}
    require(stopped[ring.STATUS].data == status[5] and stopped[ring.STATUS].data & 0x8000
            and stopped[ring.MSE0].mask == 0xFFFF,
            "STATUS read with the clock stopped differs from the read before the stop")
    require(status[7] & 0x00C0 == 0x00C0, "STATUS does not show both forced requests")
    require(result.cores[0].carriers[1].feeder.slips == 1, "SLIP of carrier 1 did not act once")

    slice_reads = [line for line in result.expected.reads
                   if line.hop == 1 and line.cycle > stops[3]]
    values = {}
    for line in slice_reads:
        values.setdefault(line.address, []).append(line.data)
    require(values[ring.SNAP] == [STOPPED_SNAPS[1]] * 2, "SNAP does not read its slot")
    require(values[ring.SNAP_INFO] == [0], "a snapshot was taken")
    require(values[ring.TAP_SEL] == [STOPPED_TAPS[1] << 8],
            "TAP_SEL does not read the second request")
    status = [line for line in slice_reads if line.address == ring.TAP_STATUS]
    require(status and all(line.data == 0x8000 and line.mask == 0xFFFF for line in status),
            "TAP_STATUS must read the core running and ready 0")
    before = [line.data for line in result.reads(1, ring.TAP_I) if line.cycle < stops[3]]
    require(values[ring.TAP_I] == before * 2,
            "TAP_I does not keep the result of the request before")


# ============================================================================
# Release 2.2
# ============================================================================

# ----------------------------------------------------------------------------
# feed_start
# ----------------------------------------------------------------------------

# Each part starts from a core reset with samples going on through it, and
# delays the standby of both carriers by a long delay while the samples run
# on. The symbols of both carriers are aligned on their branches, so every
# symbol's latency from the west port is checked.
FEED_DELAYS = (509, 495)
FEED_HOLD = 300
FEED_WRITE_AFTER = 2400
FEED_READ_AFTER = 3000


def build_feed_start(scenario):
    scenario.latency = True
    steps = scenario.params.steps
    configure(scenario, 0x44)
    scenario.write(0, ring.CONV_THR, 0x0000)
    scenario.carrier(0, profile(4, MODERATE, 0.3, sample_phases=(0, 0)))
    scenario.carrier(1, profile(4, MILD, 0.3, sample_phases=(0, 0)))
    scenario.stream(200)

    for delay in FEED_DELAYS:
        # The delays return to 0 while the core is in reset.
        scenario.delays = [0, 0, 0, 0]
        assert_cycle, _ = scenario.core_reset(hold=FEED_HOLD, dropped_samples=True)
        for n, branch in enumerate((1, 3)):
            scenario.frame_at(assert_cycle + (n + 1) * FRAME_GAP, OP_WRITE, 0, ring.DESKEW0 + branch,
                              0, mask=0)
        scenario.stream(FEED_WRITE_AFTER // steps)
        for branch in (1, 3):
            scenario.traffic_delay(branch, delay)
        scenario.stream(FEED_READ_AFTER // steps)
        for address in (ring.STATUS, ring.MSE0, ring.MSE0 + 2, ring.SWITCHES):
            scenario.read(0, address)


def check_feed_start(result):
    for segment in (1, 2):
        for c in (0, 1):
            feeder = result.cores[segment].carriers[c].feeder
            require(feeder.skipped >= 10, f"carrier {c} skips too few words at the start of "
                    f"segment {segment}")
            require(feeder.delays[1] == FEED_DELAYS[segment - 1],
                    f"carrier {c} standby delay not applied in segment {segment}")
    # At 509 the flags of the delayed branches are left to the overrun check,
    # since the model places the pointers of a delay written in traffic only
    # roughly against the samples.
    status = result.reads(0, ring.STATUS)
    require([line.data >> 10 & 0xF for line in status] == [0, 0]
            and [line.mask >> 10 & 0xF for line in status] == [0b0101, 0b1111],
            "the overrun flags must read 0, and those of 509 be left open")


# ----------------------------------------------------------------------------
# sudden_loss
# ----------------------------------------------------------------------------

# Both branches of a carrier carry the same 1024-QAM points with noise of one
# LSB at most. After the equalizers have converged the active branch of
# carrier 0 loses its signal, and every sample of it is 0. In the second part
# a forced switch comes first, and the new active branch dies a few symbols
# after the swap, so that the fade switch back waits for the whole hold-off.
LOSS_CONVERGE = 40_000
LOSS_SYMBOLS = 1200
LOSS_AFTER_SWAP = 8
LOSS_HOLDOFF = 254
LOSS_TAIL = 1000


def points(noise=1):
    return Profile(5, (), noise, sample_phases=(0, 0), points=True)


def active_reads(scenario):
    for address in (ring.MSE0, ring.MSE0 + 2, ring.STATUS, ring.SWITCHES):
        scenario.read(0, address)


def build_sudden_loss(scenario):
    steps = scenario.params.steps
    for address, data in ((ring.CONV_THR, 0x0300), (ring.FADE_THR, 0x0700), (ring.HOLDOFF, 0),
                          (ring.LEAK, 10)):
        scenario.write(0, address, data)
    scenario.carrier(0, points())
    scenario.carrier(1, points())
    # Only the figures of the active branches are read before the loss, since
    # the standby's training differs from release 2.1 before it.
    scenario.stream(LOSS_CONVERGE // steps)
    active_reads(scenario)
    scenario.impair(0, 0, 0, gain=0.0, noise=0, mark=True)
    scenario.stream(LOSS_SYMBOLS)
    scenario.status_reads()

    scenario.core_reset()
    scenario.stream(LOSS_CONVERGE // steps)
    active_reads(scenario)
    scenario.write(0, ring.LEAK, 11)
    scenario.write(0, ring.HOLDOFF, LOSS_HOLDOFF)
    scenario.force(0b01, mark=False)
    scenario.impair(0, 1, SWAP_AFTER_FORCE + LOSS_AFTER_SWAP, gain=0.0, noise=0, mark=True)
    scenario.stream(SWAP_AFTER_FORCE + LOSS_AFTER_SWAP + 16 * LOSS_HOLDOFF + LOSS_TAIL)
    scenario.status_reads()


def check_sudden_loss(result):
    marks = [cycle for cycle, _ in result.expected.marks]
    for segment, kinds in ((0, ["fade"]), (1, ["forced", "fade"])):
        require(result.kinds(segment, 0) == kinds, f"carrier 0 needs the starts {kinds} in "
                f"segment {segment}")
        require(not result.starts(segment, 1), f"carrier 1 switched in segment {segment}")
        active = [line.data for line in result.reads(0, ring.MSE0) if line.cycle < marks[segment]]
        symbols = [s for s in result.expected.symbols[0] if s[0] == segment and s[3] < marks[segment]]
        standby = result.cores[segment].carriers[0].trace[len(symbols) - 1][0][1]
        require(active[-1] < 0x0300 and standby < 0x0300, "the branches of carrier 0 did not converge")
        ends = [s[3] for s in result.expected.symbols[0]
                if s[0] == segment and s[1] & 1 and s[3] > marks[segment]]
        require(ends and ends[-1] - marks[segment] < SWITCH_LIMIT,
                f"the switch of segment {segment} ends late")
    hold = 16 * LOSS_HOLDOFF * result.scenario.params.steps
    ends = [s[3] for s in result.expected.symbols[0] if s[0] == 1 and s[1] & 1]
    require(ends[-1] - marks[1] > hold, "the switch back did not wait for the hold-off")
    switches = [line.data for line in result.reads(0, ring.SWITCHES)]
    require(switches[1] == 1 and switches[3] == 2, "SWITCHES does not count the switches")


# ----------------------------------------------------------------------------
# target_fade
# ----------------------------------------------------------------------------

# Both carriers carry 1024-QAM points as in sudden_loss and converge at LEAK
# 10, then settle at LEAK 11. CONV_THR is set 32 above the figure of branch 0
# as read, HOLDOFF to 1. Carrier 0 is forced to branch 1 and carrier 1
# returns to its preferred branch 3 in the same pause, and the target of each
# crossfade loses its signal at k = 1. The old active branch must be held
# through the rest of the crossfade and after the swap, until the fade
# switch back to it, which ends within SWITCH_LIMIT of the first faded
# sample. The stimulus up to the read does not depend on CONV_THR, so the
# run is built twice, the second time with the threshold from the first.
TARGET_CONVERGE = 40_000
TARGET_SETTLE = 1500
TARGET_FADE_THR = 0x0700
TARGET_MARGIN = 32
TARGET_HOLDOFF = 1
TARGET_LOSS_K = 1
TARGET_TAIL = 2000

# figure of a dead active branch against its own decisions, half the point
# spacing in both parts
DEAD_ACTIVE_FIGURE = 4096

# symbols from the target's first faded pair to the hold of the old active
# (Specification, section 15.2)
TARGET_HOLD_SYMBOLS = 20


def target_stimulus(scenario, converged_threshold):
    steps = scenario.params.steps
    for address, data in ((ring.CONV_THR, 0x0300), (ring.FADE_THR, TARGET_FADE_THR),
                          (ring.HOLDOFF, 0), (ring.LEAK, 10)):
        scenario.write(0, address, data)
    scenario.carrier(0, points())
    scenario.carrier(1, points())
    scenario.stream(TARGET_CONVERGE // steps)
    scenario.write(0, ring.LEAK, 11)
    scenario.stream(TARGET_SETTLE)
    for branch in range(4):
        scenario.read(0, ring.MSE0 + branch)

    scenario.write(0, ring.CONV_THR, converged_threshold)
    scenario.write(0, ring.HOLDOFF, TARGET_HOLDOFF)
    scenario.write(0, ring.CTRL, 0x000A, pause=True)
    scenario.force(0b01, mark=False)
    after = scenario.params.apply_symbols - 1 + TARGET_LOSS_K
    for c in (0, 1):
        scenario.impair(c, 1, after, gain=0.0, noise=0, mark=True, ends_before=1)
    scenario.stream(TARGET_TAIL)
    scenario.status_reads()


def build_target_fade(scenario):
    probe = Scenario(scenario.name, RUNS[scenario.name], scenario.params)
    target_stimulus(probe, 0x0300)
    probe.finish()
    figure = replay(probe).reads(0, ring.MSE0)[0].data
    target_stimulus(scenario, figure + TARGET_MARGIN)


def check_target_fade(result):
    converged_threshold = [line.data for line in result.scenario.controls
                           if line.op == OP_WRITE and line.address == ring.CONV_THR][-1]
    # conditions of the thresholds in Specification, section 14.3
    figures = [line.data for line in result.expected.reads[:4]]
    require(converged_threshold - figures[0] == TARGET_MARGIN
            and converged_threshold - max(figures) >= TARGET_MARGIN,
            f"CONV_THR {converged_threshold:#x} is not {TARGET_MARGIN} above branch 0 and at "
            f"least that above the figures {figures}")
    require(TARGET_FADE_THR >= converged_threshold + ring.TOP_RESET[ring.HYST],
            "FADE_THR is below CONV_THR + HYST")
    require(2 * TARGET_FADE_THR < max(figures) + DEAD_ACTIVE_FIGURE,
            "FADE_THR is not below half way to the dead active's figure")
    for c, kinds in ((0, ["forced", "fade"]), (1, ["revert", "fade"])):
        require(result.kinds(0, c) == kinds, f"carrier {c} needs the starts {kinds}")
        mark = [cycle for cycle, carrier in result.expected.marks if carrier == c][0]
        symbols = result.expected.symbols[c]
        lost = [n for n, s in enumerate(symbols) if s[4] >= mark][0]
        trace = result.cores[0].carriers[c].trace
        first, back = (event[1] for event in result.starts(0, c))
        require(first <= lost < first + 64, f"carrier {c} loses branch 1 outside the crossfade")
        held = [n for n in range(lost, back) if trace[n][3][0]]
        require(held and held[0] - lost <= TARGET_HOLD_SYMBOLS,
                f"branch 0 of carrier {c} is held {held[0] - lost if held else None} symbols "
                "after the loss")
        require(held == list(range(held[0], back)),
                f"branch 0 of carrier {c} is not held from then to the switch back")
        require(any(trace[n][2] for n in held), f"branch 0 of carrier {c} is never held at k > 0")
        ends = [s[3] for s in symbols if s[1] & 1 and s[3] > mark]
        require(len(ends) == 2 and ends[-1] - mark < SWITCH_LIMIT,
                f"the switch back of carrier {c} ends late or not at all")
        require(result.cores[0].carriers[c].controller.active == 0,
                f"carrier {c} does not end on branch 0")


# ----------------------------------------------------------------------------
# snap_ring_reset
# ----------------------------------------------------------------------------

# SNAP armed and copied, then a ring reset of a few ring cycles with the core
# running, which returns EPOCH to 256. A SNAP written after it reads its slot
# until the copy at the end of the long epoch.
SNAP_EPOCH = 12
SNAP_FIRST = 7
SNAP_SECOND = 6
SHORT_RING_RESET = 24
SNAP_READS = 6
SNAP_READ_SPACING = 300


def short_ring_reset(scenario):
    cycle = max(scenario.cursor, scenario.last_frame) + RING_RESET_GAP
    _, release = scenario.ring_reset(cycle, hold=SHORT_RING_RESET, pause=True)
    scenario.wait_until(release)


def build_snap_ring_reset(scenario):
    scenario.write_slices(ring.EPOCH, SNAP_EPOCH)
    scenario.carrier(0, profile(5, FAINT, 0.15))
    scenario.carrier(1, profile(5, FAINT, 0.15, sample_phases=(1, 2)))
    scenario.stream(600)
    scenario.write(1, ring.SNAP, SNAP_FIRST)
    scenario.stream(4 * SNAP_EPOCH)
    scenario.read(1, ring.SNAP)
    scenario.read(1, ring.SNAP_INFO)

    short_ring_reset(scenario)
    scenario.read(1, ring.EPOCH)
    scenario.read(1, ring.SNAP)
    scenario.write(1, ring.SNAP, SNAP_SECOND)
    for _ in range(SNAP_READS):
        scenario.read(1, ring.SNAP)
        scenario.wait(SNAP_READ_SPACING)
    scenario.stream(300)
    scenario.read(1, ring.SNAP)
    scenario.read(1, ring.SNAP_INFO)


def check_snap_ring_reset(result):
    snap = [line.data for line in result.reads(1, ring.SNAP)]
    require(snap == [0, 0] + [SNAP_SECOND] * SNAP_READS + [0],
            "SNAP does not read its slot until the copy after the ring reset")
    info = [line.data for line in result.reads(1, ring.SNAP_INFO)]
    require(info[0] >> 8 == 1 << (SNAP_FIRST - 1), f"SNAP_INFO reads {info[0]:04x} after slot "
            f"{SNAP_FIRST}")
    require(info[1] >> 8 == info[0] >> 8 | 1 << (SNAP_SECOND - 1), "slot 6 was not copied")
    require(result.reads(1, ring.EPOCH)[0].data == 0x0100, "EPOCH did not return to 256")


# ----------------------------------------------------------------------------
# tap_ring_reset
# ----------------------------------------------------------------------------

# Slot 1 of slice 0 holds a snapshot in the bank that is active when the
# traffic stops, so a read of it waits for the next swap. After two
# working-set reads and a ring reset, TAP_SEL for slot 1 written twice reads
# ready 0 until the traffic resumes.
TAP_EPOCH = 40
TAP_STEP = 4
TAP_REQUEST = 1 | 8 << 8
TAP_WAIT = 600


def build_tap_ring_reset(scenario):
    scenario.write_slices(ring.EPOCH, TAP_EPOCH)
    scenario.write_slices(ring.STEP, TAP_STEP)
    scenario.carrier(0, profile(5, FAINT, 0.15))
    scenario.carrier(1, profile(5, FAINT, 0.15, sample_phases=(1, 2)))
    scenario.stream(400)
    scenario.write(1, ring.SNAP, 1)
    scenario.stream(TAP_EPOCH + scenario.params.swap_symbols)
    for _ in range(TAP_EPOCH):
        design = Design(scenario.params)
        design.replay(scenario.samples, [copy.copy(line) for line in scenario.controls])
        unit = design.core.slices[0]
        if unit.slot_valid[1] and unit.slot_bank[1] == unit.active_bank and not unit.swap_pending():
            break
        scenario.stream(1)
    scenario.read(1, ring.SNAP)
    scenario.read(1, ring.SNAP_INFO)
    scenario.tap_reads([(0, 0, 0)])
    scenario.tap_reads([(0, 0, 3)])

    short_ring_reset(scenario)
    scenario.write(1, ring.TAP_SEL, TAP_REQUEST)
    scenario.write(1, ring.TAP_SEL, TAP_REQUEST)
    scenario.read(1, ring.TAP_STATUS)
    scenario.read(1, ring.TAP_SEL)
    scenario.wait(TAP_WAIT)
    scenario.read(1, ring.TAP_STATUS)
    scenario.stream(300)
    for address in (ring.TAP_STATUS, ring.TAP_I, ring.TAP_Q, ring.SNAP_INFO):
        scenario.read(1, address)


def check_tap_ring_reset(result):
    status = [line.data for line in result.reads(1, ring.TAP_STATUS)]
    require(status == [0x8001, 0x8001, 0x8000, 0x8000, 0x8001],
            "TAP_STATUS does not wait for the swap after the ring reset")
    require(all(line.mask == 0xFFFF for line in result.reads(1, ring.TAP_STATUS)),
            "TAP_STATUS is not compared whole")
    unit = result.cores[0].slices[0]
    value = [part & 0xFFFF for part in unit.snapshots[unit.slot_bank[1]][1][8]]
    require([line.data for line in result.reads(1, ring.TAP_I)][-1:] == value[:1]
            and [line.data for line in result.reads(1, ring.TAP_Q)][-1:] == value[1:],
            "TAP_I and TAP_Q do not read tap 8 of slot 1")


# ----------------------------------------------------------------------------
# short_core_reset
# ----------------------------------------------------------------------------

# SNAP armed on slices 0 to 2, then a core reset pulse of 5 to 9 ns with both
# clocks running, at several phases against ring_clk. SNAP reads 0 after it
# and no copy is made. Pulses are given as (width, phase of their start
# after a ring edge), in ps.
SHORT_SNAPS = (3, 8, 4)
SHORT_PULSES = ((5700, 2000), (5700, 8500), (5700, 15000), (5700, 21500), (5700, 28000),
                (5700, 34500), (5000, 5000), (5000, 25000), (7000, 12000), (7000, 32000),
                (9000, 1000), (9000, 18000))
SHORT_STREAM = 100
SHORT_GAP = 200
SHORT_READ_AFTER = 600
SHORT_OFFSETS = range(0, 2001, 250)
SHORT_PHASE_TOLERANCE = 1000


def short_stamp(earliest, width, phase):
    """First stamp and offset from earliest on whose pulse starts near the phase
    and ends clear of a core edge."""
    stamp = earliest
    while True:
        for offset in SHORT_OFFSETS:
            start = stamp * CORE_PERIOD_PS - CORE_PERIOD_PS // 2 + offset
            distance = (start - RING_PHASE_PS - phase) % RING_PERIOD_PS
            if min(distance, RING_PERIOD_PS - distance) > SHORT_PHASE_TOLERANCE:
                continue
            try:
                short_release(stamp, width, offset)
            except StimulusError:
                continue
            return stamp, offset
        stamp += 1


def build_short_core_reset(scenario):
    scenario.carrier(0, profile(5, FAINT, 0.15))
    scenario.carrier(1, profile(5, FAINT, 0.15, sample_phases=(1, 2)))
    scenario.wait_until(scenario.params.feed_start + SHORT_GAP)
    scenario.stream(SHORT_STREAM)
    for width, phase in SHORT_PULSES:
        for branch, slot in enumerate(SHORT_SNAPS):
            scenario.write(branch + 1, ring.SNAP, slot)
        scenario.stream(SHORT_STREAM)
        earliest = max(scenario.cursor, scenario.last_sample + SHORT_GAP,
                       scenario.last_frame + FRAME_GAP)
        stamp, offset = short_stamp(earliest, width, phase)
        release = scenario.short_reset(stamp, width, offset)
        scenario.wait_until(release + SHORT_READ_AFTER)
        for branch in range(len(SHORT_SNAPS)):
            scenario.read(branch + 1, ring.SNAP)
    scenario.stream(300)
    for branch in range(len(SHORT_SNAPS)):
        scenario.read(branch + 1, ring.SNAP)
        scenario.read(branch + 1, ring.SNAP_INFO)


def check_short_core_reset(result):
    require(len(result.cores) == len(SHORT_PULSES) + 1, "a pulse did not reset the core")
    for hop in range(1, len(SHORT_SNAPS) + 1):
        snap = [line.data for line in result.reads(hop, ring.SNAP)]
        require(snap == [0] * (len(SHORT_PULSES) + 1), f"SNAP of hop {hop} does not read 0")
        require(result.reads(hop, ring.SNAP_INFO)[0].data == 0, f"hop {hop} made a copy")
    require(len(result.cores[-1].carriers[0].outputs) > 256, "the last segment has no epoch end")



# ----------------------------------------------------------------------------
# snap_wrap
# ----------------------------------------------------------------------------

# Slot 5 of slice 0 is copied, then SNAP 0 is written six times and slot 2
# armed, seven requests after the one that the core reported done. A
# sequence number that came round every seven requests would match it, so
# SNAP would read 0 at once. The copy to slot 3 comes first, so that the
# request of slot 5 is not the first after the reset.
# TAP_SEL follows the same way: two working-set reads are served, then six
# reads of slot 2 wait in its active bank with the streams stopped, and a
# seventh must still read ready 0.
# Slice 1 then copies slot 7 and takes SNAP 0 once before slot 4 is armed,
# two requests after the reported one, which a number that came round every
# two requests would match.
WRAP_EPOCH = 12
WRAP_EARLY = 3
WRAP_DONE = 5
WRAP_NEXT = 2
WRAP_BETWEEN = 6
WRAP_READS = 2
WRAP_TAP = 8
WRAP_SPACING = 300
WRAP_SLICE1_DONE = 7
WRAP_SLICE1_NEXT = 4


def copied_snapshot(scenario, slot, hop=1):
    scenario.write(hop, ring.SNAP, slot)
    for _ in range(WRAP_READS):
        scenario.read(hop, ring.SNAP)
        scenario.wait(WRAP_SPACING)
    scenario.stream(4 * WRAP_EPOCH)
    scenario.read(hop, ring.SNAP)
    scenario.read(hop, ring.SNAP_INFO)


def build_snap_wrap(scenario):
    scenario.write(1, ring.EPOCH, WRAP_EPOCH)
    scenario.write(2, ring.EPOCH, WRAP_EPOCH)
    scenario.carrier(0, profile(5, FAINT, 0.15))
    scenario.carrier(1, profile(5, FAINT, 0.15, sample_phases=(1, 2)))
    scenario.stream(300)

    # SNAP
    copied_snapshot(scenario, WRAP_EARLY)
    copied_snapshot(scenario, WRAP_DONE)
    for _ in range(WRAP_BETWEEN):
        scenario.write(1, ring.SNAP, 0)
    scenario.read(1, ring.SNAP)
    copied_snapshot(scenario, WRAP_NEXT)

    # TAP_SEL, stopped while the bank of the new slot is active
    for _ in range(2 * WRAP_EPOCH):
        design = Design(scenario.params)
        design.replay(scenario.samples, [copy.copy(line) for line in scenario.controls])
        unit = design.core.slices[0]
        if unit.slot_bank[WRAP_NEXT] == unit.active_bank and not unit.swap_pending():
            break
        scenario.stream(1)
    scenario.read(1, ring.TAP_STATUS)
    scenario.tap_reads([(0, 0, WRAP_TAP)])
    scenario.tap_reads([(0, 0, WRAP_TAP + 1)])
    for _ in range(WRAP_BETWEEN):
        scenario.write(1, ring.TAP_SEL, WRAP_NEXT | (WRAP_TAP + 1) << 8)
    scenario.read(1, ring.TAP_STATUS)
    scenario.write(1, ring.TAP_SEL, WRAP_NEXT | WRAP_TAP << 8)
    for _ in range(WRAP_READS):
        scenario.read(1, ring.TAP_STATUS)
        scenario.wait(WRAP_SPACING)
    scenario.stream(2 * WRAP_EPOCH)
    for address in (ring.TAP_STATUS, ring.TAP_I, ring.TAP_Q, ring.SNAP_INFO):
        scenario.read(1, address)

    # SNAP on slice 1
    copied_snapshot(scenario, WRAP_SLICE1_DONE, hop=2)
    scenario.write(2, ring.SNAP, 0)
    scenario.read(2, ring.SNAP)
    copied_snapshot(scenario, WRAP_SLICE1_NEXT, hop=2)


def check_snap_wrap(result):
    snap = [line.data for line in result.reads(1, ring.SNAP)]
    expected = []
    for slot in (WRAP_EARLY, WRAP_DONE, 0, WRAP_NEXT):
        expected += ([slot] * WRAP_READS + [0]) if slot else [0]
    require(snap == expected, f"SNAP reads {snap}, not each slot until its copy")
    info = [line.data >> 8 for line in result.reads(1, ring.SNAP_INFO)]
    early, done, next_slot = (1 << (slot - 1) for slot in (WRAP_EARLY, WRAP_DONE, WRAP_NEXT))
    require(info[:3] == [early, early | done, early | done | next_slot],
            f"SNAP_INFO valid bits read {info}")
    require(all(line.mask == 0xFFFF for line in result.reads(1, ring.SNAP)),
            "SNAP is not compared whole")
    status = [line.data for line in result.reads(1, ring.TAP_STATUS)]
    require(status == [0x8000, 0x8001, 0x8001] + [0x8000] * (1 + WRAP_READS) + [0x8001],
            f"TAP_STATUS reads {[hex(value) for value in status]}, not waiting for slot "
            f"{WRAP_NEXT}")
    require(all(line.mask == 0xFFFF for line in result.reads(1, ring.TAP_STATUS)),
            "TAP_STATUS is not compared whole")
    unit = result.cores[0].slices[0]
    value = [part & 0xFFFF
             for part in unit.snapshots[unit.slot_bank[WRAP_NEXT]][WRAP_NEXT][WRAP_TAP]]
    require([result.reads(1, ring.TAP_I)[-1].data, result.reads(1, ring.TAP_Q)[-1].data] == value,
            f"TAP_I and TAP_Q do not read tap {WRAP_TAP} of slot {WRAP_NEXT}")
    require(result.reads(1, ring.TAP_I)[-1].mask == 0xFFFF, "the slot read is not compared whole")

    snap = [line.data for line in result.reads(2, ring.SNAP)]
    expected = [WRAP_SLICE1_DONE] * WRAP_READS + [0, 0] + [WRAP_SLICE1_NEXT] * WRAP_READS + [0]
    require(snap == expected, f"SNAP of slice 1 reads {snap}, not each slot until its copy")
    require(all(line.mask == 0xFFFF for line in result.reads(2, ring.SNAP)),
            "SNAP of slice 1 is not compared whole")
    info = [line.data >> 8 for line in result.reads(2, ring.SNAP_INFO)]
    done, next_slot = (1 << (slot - 1) for slot in (WRAP_SLICE1_DONE, WRAP_SLICE1_NEXT))
    require(info == [done, done | next_slot], f"SNAP_INFO valid bits of slice 1 read {info}")


# ============================================================================
# dead_standby
# ============================================================================

# Both carriers carry 1024-QAM points as in sudden_loss, converge at LEAK 6
# and settle at LEAK 11. The standby of each carrier then loses its signal,
# branch 1 for good and branch 3 for DEAD_OUTAGE symbols, and a FORCE of
# both carriers reaches the core DEAD_FORCE_AFTER symbols into the loss,
# while both slow figures still read converged and both fast figures are
# above FADE_THR. No crossfade may start into a dead branch. Carrier 1
# starts once branch 3 is back and its fast figure has fallen, and the
# request of carrier 0 is dropped at FORCE_TIMEOUT.
DEAD_CONVERGE = 1500
DEAD_SETTLE = 200
DEAD_CONV_THR = 0x0600
DEAD_FADE_THR = 0x0700
DEAD_FORCE_AFTER = 20
DEAD_OUTAGE = 30
DEAD_TAIL = 400


def build_dead_standby(scenario):
    steps = scenario.params.steps
    for address, data in ((ring.CONV_THR, DEAD_CONV_THR), (ring.FADE_THR, DEAD_FADE_THR),
                          (ring.HOLDOFF, 0), (ring.LEAK, 6)):
        scenario.write(0, address, data)
    scenario.carrier(0, points())
    scenario.carrier(1, points())
    scenario.stream(DEAD_CONVERGE)
    scenario.write(0, ring.LEAK, 11)
    scenario.stream(DEAD_SETTLE)
    active_reads(scenario)

    scenario.impair(0, 1, 0, gain=0.0, noise=0)
    scenario.impair(1, 1, 0, gain=0.0, noise=0, symbols=DEAD_OUTAGE)
    scenario.stream(DEAD_FORCE_AFTER)
    scenario.force(0b11, mark=False)
    scenario.stream(scenario.params.force_timeout // steps + DEAD_TAIL - DEAD_FORCE_AFTER)
    scenario.status_reads()


def check_dead_standby(result):
    symbols = [s for s in result.expected.symbols[0] if s[0] == 0]
    first = DEAD_CONVERGE + DEAD_SETTLE + DEAD_FORCE_AFTER
    for c in (0, 1):
        controller = result.cores[0].carriers[c].controller
        require(controller.fast_refused and controller.fast_refused[0] == first,
                f"carrier {c} is not refused on its fast figure alone at the first evaluation "
                f"after the FORCE, symbol {first}")
        figures = result.cores[0].carriers[c].trace[first - 1][0]
        require(figures[1] < DEAD_CONV_THR, f"the slow figure of carrier {c}'s standby reads "
                f"{figures[1]} at the FORCE")
    require(not result.starts(0, 0), "carrier 0 starts into its dead branch")
    dropped = result.events(0, 0, "dropped")
    require(dropped and dropped[0][2] == "timeout", "the request of carrier 0 is not dropped "
            "at its timeout")
    status = result.reads(0, ring.STATUS)[-1]
    require(status.data >> 8 & 3 == 1 and status.mask >> 8 & 3 == 3,
            f"STATUS {status.data:#06x} does not show force_dropped of carrier 0 alone")
    starts = result.starts(0, 1)
    back = first + DEAD_OUTAGE - DEAD_FORCE_AFTER
    require(len(starts) == 1 and starts[0][2] == "forced" and starts[0][1] > back,
            f"carrier 1 does not start after branch 3 is back at symbol {back}: {starts}")
    require(result.cores[0].carriers[1].controller.active == 1, "carrier 1 does not end on "
            "branch 3")
    require(len(symbols) > first, "the run ends at the FORCE")


# ============================================================================
# delay_at_start
# ============================================================================

# Both carriers carry 1024-QAM points at LEAK 4. In each trial of the first
# part a core reset restarts the carriers, the standby converges, a FORCE of
# one carrier is written in a pause, and a delay for its standby branch is
# stamped as the streams resume, so that the feeder could apply it from the
# condition register edge of the evaluation that starts the crossfade (margin
# 0), the state register edge (1) or later. The feeder must hold it to the
# crossfade's end, when the branch is active, so it waits for the next core
# reset. The release phase of each core reset sets the margin, and the
# trials cycle through AIM_MARGINS. In the second part CONV_THR is 0 and
# each delay is aimed alike at an evaluation that starts nothing, where the
# feeder applies it at the next free cycle. The ring phase against the core
# edges moves by one core period every 10,000 cycles, so the trials meet it
# in many phases.
AIM_LEAK = 4
AIM_RESET_HOLD = 300
AIM_CONVERGE = 120
AIM_CROSSFADE = SWAP_AFTER_FORCE + 24
AIM_DELAYS = (6, 0)
AIM_MARGINS = (0, 1, 0, 1, 3, 5)
AIM_TRIALS = 24
AIM_IDLE_MARGINS = (0, 1)
AIM_IDLE_TRIALS = 12
AIM_IDLE_LEAD = 80
AIM_IDLE_SYMBOL = 12
AIM_IDLE_TAIL = 40

# trials of the first part whose delay can reach the feeder at either edge of
# the starting evaluation, at least
AIM_EDGE_TRIALS = 12


def completing_stamp(scenario, c, first, symbol=0):
    """Stamp of the sample that completes the pair of the given symbol of
    carrier c, counted from the first sample placed at index first."""
    stamps = [[], []]
    for cycle, branch, _ in scenario.samples[first:]:
        if branch >> 1 == c:
            stamps[branch & 1].append(cycle)
    return max(stamps[a][2 * symbol + 1] for a in (0, 1))


def aimed_reset(scenario, phase, margin):
    """Core reset whose release phase gives the wanted margin, where the margin
    of the last trial was the phase less its release."""
    assert_cycle = max([scenario.cursor, scenario.resume]
                       + [cycle + 100 for cycle in scenario.last_command.values()])
    release = assert_cycle + AIM_RESET_HOLD
    release += (phase - margin - release) % scenario.params.steps
    scenario.core_reset(hold=release - assert_cycle)


def aim_stamp(scenario, edge):
    """First stamp from which the feeder can apply a delay at the condition
    register edge of an evaluation or later."""
    stamp = max(scenario.last_frame + FRAME_GAP, edge - 2 * FRAME_GAP)
    while delay_earliest(stamp) < edge - 1:
        stamp += 1
    return stamp, delay_earliest(stamp) - (edge - 1)


def build_delay_at_start(scenario):
    steps = scenario.params.steps
    for address, data in ((ring.CONV_THR, 0x0300), (ring.FADE_THR, 0x0700), (ring.HOLDOFF, 0),
                          (ring.LEAK, AIM_LEAK)):
        scenario.write(0, address, data)
    scenario.carrier(0, points())
    scenario.carrier(1, points())
    scenario.aim_margins = []
    phase = 0
    for trial in range(AIM_TRIALS):
        c = trial % 2
        aimed_reset(scenario, phase, AIM_MARGINS[trial // 2 % len(AIM_MARGINS)])
        scenario.stream(AIM_CONVERGE)
        scenario.force(1 << c, mark=False)
        first = len(scenario.samples)
        scenario.stream(AIM_CROSSFADE)
        edge = state_edge(completing_stamp(scenario, c, first), scenario.release, steps)
        stamp, margin = aim_stamp(scenario, edge)
        scenario.start_delay(2 * c + 1, AIM_DELAYS[trial // 2 % 2], stamp)
        scenario.aim_margins.append(margin)
        phase = (margin + scenario.release) % steps

    scenario.write(0, ring.CONV_THR, 0)
    for trial in range(AIM_IDLE_TRIALS):
        c = trial % 2
        aimed_reset(scenario, phase, AIM_IDLE_MARGINS[trial // 2 % len(AIM_IDLE_MARGINS)])
        scenario.stream(AIM_IDLE_LEAD)
        scenario.wait(trial % steps)
        first = len(scenario.samples)
        scenario.stream(AIM_IDLE_TAIL)
        edge = state_edge(completing_stamp(scenario, c, first, AIM_IDLE_SYMBOL),
                          scenario.release, steps)
        stamp, margin = aim_stamp(scenario, edge)
        scenario.traffic_delay(2 * c + 1, AIM_DELAYS[trial // 2 % 2], stamp)
        scenario.aim_margins.append(margin)
        phase = (margin + scenario.release) % steps
    scenario.core_reset()
    scenario.stream(AIM_CONVERGE)
    scenario.status_reads()


def check_delay_at_start(result):
    margins = result.scenario.aim_margins
    for trial in range(AIM_TRIALS):
        segment, c = trial + 1, trial % 2
        carrier = result.cores[segment].carriers[c]
        require(result.kinds(segment, c) == ["forced"] and not result.starts(segment, 1 - c),
                f"trial {trial} does not start carrier {c} alone")
        require(carrier.start_edge is not None and carrier.aim_margins == [margins[trial]],
                f"the delay of trial {trial} is not held at the start with margin "
                f"{margins[trial]}")
        log = [event[0] for event in carrier.delay_log]
        require(log == ["held"] and carrier.feeder.pending_delays[1] is not None,
                f"the delay of trial {trial} does not wait past the swap: {carrier.delay_log}")
        require(carrier.controller.active == 1, f"trial {trial} does not end on branch 1")
        taken = result.cores[segment + 1].carriers[c].feeder.delays[1]
        require(taken == AIM_DELAYS[trial // 2 % 2], f"the core reset after trial {trial} "
                f"takes the delay {taken}")
    edges = sum(1 for margin in margins[:AIM_TRIALS] if margin <= 1)
    require(edges >= AIM_EDGE_TRIALS, f"only {edges} delays are aimed at the edges of a start")
    for trial in range(AIM_IDLE_TRIALS):
        segment, c = AIM_TRIALS + trial + 1, trial % 2
        log = [event[0] for event in result.cores[segment].carriers[c].delay_log]
        require(log == ["applied"] and not result.starts(segment, 0)
                and not result.starts(segment, 1), f"idle trial {trial} applies {log}")
    print(f"  margins of the delays aimed at a start {margins[:AIM_TRIALS]}, "
          f"at an idle evaluation {margins[AIM_TRIALS:]}")


# ============================================================================
# snap_unreported
# ============================================================================

# Every slice copies slot 1, and then takes SNAP 2 fifteen times with the
# streams stopped, each write followed by a read. The core reports none of
# these requests, so a number that ran round its 15 values would give the
# fifteenth the number of the copy and read done at once. The samples of all
# four branches come every third cycle at the same stamps.
UNREPORTED_EPOCH = 40
UNREPORTED_LEAD = 300
UNREPORTED_DRAIN = 600
UNREPORTED_REQUESTS = 15
UNREPORTED_FIRST = 1
UNREPORTED_SLOT = 2


def aligned_carriers(scenario):
    scenario.write_slices(ring.EPOCH, UNREPORTED_EPOCH)
    for c in (0, 1):
        scenario.carrier(c, profile(5, FAINT, 0.15, sample_phases=(0, 0)))
    scenario.stream(UNREPORTED_LEAD)


def stop_streams(scenario):
    scenario.wait_until(scenario.last_sample + UNREPORTED_DRAIN)


def require_aligned(result):
    stamps = {}
    for cycle, branch, _ in result.scenario.samples:
        stamps.setdefault(cycle, set()).add(branch)
    require(all(branches == {0, 1, 2, 3} for branches in stamps.values()),
            "the four branches do not sample at the same stamps")
    cycles = sorted(stamps)
    gaps = {later - earlier for earlier, later in zip(cycles, cycles[1:])}
    require({gap for gap in gaps if gap < RESUME_GAP} == {3},
            f"the streams are not at one sample in three cycles: gaps {sorted(gaps)}")


def build_snap_unreported(scenario):
    aligned_carriers(scenario)
    scenario.write_slices(ring.SNAP, UNREPORTED_FIRST)
    scenario.stream(4 * UNREPORTED_EPOCH)
    stop_streams(scenario)
    snapshot_state_reads(scenario)

    for branch in range(4):
        for _ in range(UNREPORTED_REQUESTS):
            scenario.write(branch + 1, ring.SNAP, UNREPORTED_SLOT)
            scenario.read(branch + 1, ring.SNAP)

    scenario.stream(2 * UNREPORTED_EPOCH)
    snapshot_state_reads(scenario)


def check_snap_unreported(result):
    require_aligned(result)
    first = 1 << (UNREPORTED_FIRST - 1)
    both = first | 1 << (UNREPORTED_SLOT - 1)
    for hop in range(1, 5):
        snap = result.reads(hop, ring.SNAP)
        expected = [0] + [UNREPORTED_SLOT] * UNREPORTED_REQUESTS + [0]
        require([line.data for line in snap] == expected,
                f"SNAP of hop {hop} reads {[line.data for line in snap]}, not {expected}")
        info = result.reads(hop, ring.SNAP_INFO)
        require([line.data >> 8 for line in info] == [first, both],
                f"SNAP_INFO valid bits of hop {hop} read {[line.data >> 8 for line in info]}")
        require(all(line.mask == 0xFFFF for line in snap + info),
                f"SNAP or SNAP_INFO of hop {hop} is not compared whole")


# ============================================================================
# tap_unreported
# ============================================================================

# As snap_unreported with STEP 4, and the streams stopped while slot 1 lies in
# the active bank of slice 0 and of other slices. On each of them a
# working-set read is served, then TAP_SEL for slot 1 is written fifteen
# times, each waiting and replaced by the next. Once the streams resume, a
# swap serves the last request.
#
# Each read of TAP_STATUS waits UNREPORTED_WAIT cycles after its write and
# then for the settle gap of a core read, so it falls about 420 cycles after
# the write.
UNREPORTED_STEP = 4
UNREPORTED_WORKING = 0 | 3 << 8
UNREPORTED_TAP = 8
UNREPORTED_REQUEST = UNREPORTED_FIRST | UNREPORTED_TAP << 8
UNREPORTED_WAIT = 100


def waiting_slices(scenario):
    """Slices whose slot 1 lies in the active bank, with no swap due."""
    design = Design(scenario.params)
    design.replay(scenario.samples, [copy.copy(line) for line in scenario.controls])
    units = design.core.slices
    require(all(unit.slot_valid[UNREPORTED_FIRST] for unit in units),
            "slot 1 is not copied on every slice")
    return [branch for branch, unit in enumerate(units)
            if unit.slot_bank[UNREPORTED_FIRST] == unit.active_bank and not unit.swap_pending()]


def build_tap_unreported(scenario):
    scenario.write_slices(ring.STEP, UNREPORTED_STEP)
    aligned_carriers(scenario)
    scenario.write_slices(ring.SNAP, UNREPORTED_FIRST)
    scenario.stream(UNREPORTED_EPOCH + scenario.params.swap_symbols)
    for _ in range(2 * UNREPORTED_EPOCH):
        branches = waiting_slices(scenario)
        if 0 in branches and len(branches) > 1:
            break
        scenario.stream(1)
    else:
        raise RunError("slot 1 never lies in the active bank of slice 0 and another slice")
    scenario.tap_branches = branches
    stop_streams(scenario)
    snapshot_state_reads(scenario)

    for branch in branches:
        scenario.write(branch + 1, ring.TAP_SEL, UNREPORTED_WORKING)
        for address in (ring.TAP_STATUS, ring.TAP_I, ring.TAP_Q):
            scenario.read(branch + 1, address)
    for branch in branches:
        for _ in range(UNREPORTED_REQUESTS):
            scenario.write(branch + 1, ring.TAP_SEL, UNREPORTED_REQUEST)
            scenario.wait(UNREPORTED_WAIT)
            scenario.read(branch + 1, ring.TAP_STATUS)

    scenario.stream(2 * UNREPORTED_EPOCH)
    for branch in branches:
        for address in (ring.TAP_STATUS, ring.TAP_I, ring.TAP_Q):
            scenario.read(branch + 1, address)


def check_tap_unreported(result):
    require_aligned(result)
    branches = result.scenario.tap_branches
    require(0 in branches and len(branches) > 1,
            f"slot 1 lies in the active bank of slices {branches} alone")
    for hop in range(1, 5):
        snap = [line.data for line in result.reads(hop, ring.SNAP)]
        info = [line.data >> 8 for line in result.reads(hop, ring.SNAP_INFO)]
        require(snap == [0] and info == [1 << (UNREPORTED_FIRST - 1)],
                f"slot 1 of hop {hop} is not copied: SNAP {snap}, valid bits {info}")
    for branch in branches:
        hop = branch + 1
        status = result.reads(hop, ring.TAP_STATUS)
        expected = [0x8001] + [0x8000] * UNREPORTED_REQUESTS + [0x8001]
        require([line.data for line in status] == expected,
                f"TAP_STATUS of hop {hop} reads {[hex(line.data) for line in status]}")
        parts = [line for line in result.expected.reads
                 if line.hop == hop and line.address in (ring.TAP_I, ring.TAP_Q)]
        require(len(parts) == 4 and all(line.mask == 0xFFFF for line in status + parts),
                f"TAP_STATUS, TAP_I or TAP_Q of hop {hop} is not compared whole")
        unit = result.cores[0].slices[branch]
        value = [part & 0xFFFF for part in
                 unit.snapshots[unit.slot_bank[UNREPORTED_FIRST]][UNREPORTED_FIRST][UNREPORTED_TAP]]
        working = [line.data for line in parts[:2]]
        require([line.data for line in parts[2:]] == value,
                f"TAP_I and TAP_Q of hop {hop} do not read tap {UNREPORTED_TAP} of slot 1")
        require(working != value, f"the working-set value of hop {hop} equals that of slot 1")


RUNS = {
    "workload": 101,
    "core_reset": 102,
    "ring_reset": 103,
    "deskew": 104,
    "snapshots": 105,
    "force_reset": 106,
    "limits": 107,
    "qam": 108,
    "dead_branch": 109,
    "slip": 110,
    "deskew_change": 111,
    "ring_hold": 112,
    "switch_counts": 113,
    "revert": 114,
    "lockout": 115,
    "ident": 116,
    "deskew_deep": 117,
    "overrun": 118,
    "qam_fade": 119,
    "mse_restart": 120,
    "clock_stop": 121,
    "stop_force": 122,
    "stop_twice": 123,
    "stop_ring_reset": 124,
    "stop_core_reset": 125,
    "stop_commands": 126,
    "feed_start": 127,
    "sudden_loss": 128,
    "snap_ring_reset": 129,
    "tap_ring_reset": 130,
    "short_core_reset": 131,
    "snap_wrap": 132,
    "target_fade": 133,
    "dead_standby": 134,
    "delay_at_start": 135,
    "snap_unreported": 136,
    "tap_unreported": 137,
}


# ============================================================================
# Checks shared by every run
# ============================================================================

def check_common(result):
    for line in result.expected.reads:
        require(line.op == OP_READ_EITHER or line.mask != 0, f"read of {line.address:#x} at hop "
                f"{line.hop} (cycle {line.cycle}) has no defined bits")


def replay(scenario, reading=None):
    saved = {"POWER_OVERFLOW": readings.POWER_OVERFLOW}
    controls = scenario.controls
    if reading is not None:
        controls = [copy.copy(line) for line in controls]
    try:
        if reading is not None:
            setattr(readings, *reading)
        design = Design(scenario.params)
        expected = design.replay(scenario.samples, controls)
    finally:
        for name, value in saved.items():
            setattr(readings, name, value)
    return Result(scenario, design, expected)


def first_difference(expected, other):
    for c in (0, 1):
        ours = [s[:3] + s[5:] for s in expected.symbols[c]]
        theirs = [s[:3] + s[5:] for s in other.symbols[c]]
        for n, (a, b) in enumerate(zip(ours, theirs)):
            if a != b:
                return f"carrier {c} segment {a[0]} differs from symbol {n}"
        if len(ours) != len(theirs):
            return f"carrier {c} has {len(theirs)} symbols instead of {len(ours)}"
    return None


def read_differs(ours, theirs):
    if OP_READ_EITHER in (ours.op, theirs.op):
        return (ours.op, ours.data, ours.mask) != (theirs.op, theirs.data, theirs.mask)
    return (ours.data ^ theirs.data) & ours.mask


def compare_readings(result):
    """Drops compares that depend on how p = 2^27 is held and reports other dependences."""
    notes = []
    for reading in (("POWER_OVERFLOW", "exact"), ("POWER_OVERFLOW", "wrap")):
        other = replay(result.scenario, reading).expected
        difference = first_difference(result.expected, other)
        changed = [ours for ours, theirs in zip(result.expected.reads, other.reads)
                   if read_differs(ours, theirs)]
        label = "=".join(reading)
        if reading == ("POWER_OVERFLOW", "exact"):
            require(difference is None, f"symbols depend on {label}: {difference}")
            require(all(line.op != OP_READ_EITHER for line in changed),
                    f"alternatives of a read depend on {label}")
            for line in changed:
                line.data = 0
                line.mask = 0
            if changed:
                notes.append(f"{label}: {len(changed)} reads left uncompared")
        elif difference is not None or changed:
            notes.append(f"under {label}: {difference or 'symbols agree'}, "
                         f"{len(changed)} reads differ")
    return notes


# ============================================================================
# Vector files and summary
# ============================================================================

def write_files(folder, scenario, expected):
    os.makedirs(folder, exist_ok=True)
    lines = {
        "samples.hex": [f"{cycle:08x}{branch << 30 | word:08x}"
                        for cycle, branch, word in scenario.samples],
        "control.hex": [f"{c.cycle:08x}{c.op:x}{c.hop:x}{c.address:02x}{c.data:04x}{c.mask:04x}"
                        for c in scenario.controls],
        "sym0.hex": [f"{s[0]:x}{s[1]:x}{s[2]:08x}" for s in expected.symbols[0]],
        "sym1.hex": [f"{s[0]:x}{s[1]:x}{s[2]:08x}" for s in expected.symbols[1]],
        "hold0.hex": [f"{s[0]:x}{s[5][1] << 1 | s[5][0]:x}" for s in expected.symbols[0]],
        "hold1.hex": [f"{s[0]:x}{s[5][1] << 1 | s[5][0]:x}" for s in expected.symbols[1]],
    }
    if getattr(scenario, "latency", False):
        for c in (0, 1):
            lines[f"ready{c}.hex"] = [f"{s[4]:08x}" for s in expected.symbols[c]]
    counts = [len(lines[name]) for name in ("samples.hex", "control.hex", "sym0.hex", "sym1.hex")]
    lines["count.hex"] = [f"{n:08x}" for n in counts]
    for name, content in lines.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("".join(line + "\n" for line in content))


def summary(name, result):
    scenario, expected = result.scenario, result.expected
    last = max([s[0] for s in scenario.samples] + [c.cycle for c in scenario.controls])
    print(f"{name}: {last} cycles, {len(scenario.samples)} samples, "
          f"{len(scenario.controls)} control lines, {len(expected.reads)} reads")
    for segment, core in enumerate(result.cores):
        for c in (0, 1):
            symbols = [s for s in expected.symbols[c] if s[0] == segment]
            ends = [str(i) for i, s in enumerate(symbols) if s[1] & 1]
            text = ", ".join(f"{event[2]} switch k=1 at {event[1]}"
                             for event in result.starts(segment, c)) or "no switch"
            if ends:
                text += ", k=64 at " + ", ".join(ends)
            feeder = core.carriers[c].feeder
            if feeder.skipped or (feeder.start_margin is not None
                                  and feeder.start_margin < MARGIN_EDGES):
                text += (f", start skips {feeder.skipped} words with a margin of "
                         f"{feeder.start_margin} edges")
            figures = result.figures(segment, c)
            mse = f"MSE {figures[0]}/{figures[1]}" if figures else "no MSE"
            print(f"  segment {segment} carrier {c}: {len(symbols)} symbols, {text}, "
                  f"active {core.carriers[c].controller.active}, {mse}")
    for line in scenario.controls:
        if line.op != OP_MARK:
            continue
        cycle, c, passed = line.cycle, line.data & 1, line.data >> 1
        ends = [s[3] for s in expected.symbols[c] if s[1] & 1 and s[3] > cycle]
        if len(ends) > passed:
            print(f"  mark at cycle {cycle} on carrier {c}: about {ends[passed] + 25 - cycle} "
                  "cycles to the east port")


def main():
    parser = argparse.ArgumentParser(description="Write the bench runs' vector files.")
    parser.add_argument("runs", nargs="*", default=list(RUNS), help="runs to build")
    parser.add_argument("--out", default=CASES, help="folder of the run folders")
    parser.add_argument("--check", action="store_true", help="build and check, write nothing")
    parser.add_argument("--reads", action="store_true", help="list the expected ring reads")
    args = parser.parse_args()

    failed = 0
    for name in args.runs:
        scenario = Scenario(name, RUNS[name], Parameters())
        try:
            globals()["build_" + name](scenario)
            scenario.finish()
            result = replay(scenario)
            summary(name, result)
            check_common(result)
            globals()["check_" + name](result)
            for note in compare_readings(result):
                print(f"  {note}")
        except Exception as error:
            print(f"{name}: FAILED, {type(error).__name__}: {error}")
            failed += 1
            continue
        if args.reads:
            for line in result.expected.reads:
                value = (f"{line.data:04x} or {line.mask:04x}" if line.op == OP_READ_EITHER
                         else f"{line.data:04x} under {line.mask:04x}")
                print(f"    read at cycle {line.cycle} hop {line.hop} address "
                      f"{line.address:#04x}: {value}")
        if not args.check:
            write_files(os.path.join(args.out, name), scenario, result.expected)
    print(f"{len(args.runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
