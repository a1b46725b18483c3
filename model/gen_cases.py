#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : vector files of the bench runs
# ============================================================================

import argparse
import copy
import os
import sys

from diveq import readings
from diveq import registers as ring
from diveq.arith import to_signed
from diveq.design import (BUSY_FALL_WORDS, CORE_PERIOD_PS, OP_READ, OP_WRITE, RELEASE_EDGES,
                          RING_PERIOD_PS, RING_PHASE_PS, Design, frame_start_edge)
from diveq.params import Parameters
from scenario import FRAME_GAP, Profile, Scenario
from stimulus import polar

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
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

# samples on a branch alone, past the 256 words of its FIFO
OVERRUN_SAMPLES = 300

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
    # shorter than a cycle resets the core without a clock edge.
    scenario.core_reset()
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
    scenario.write(0, ring.DESKEW0, 0x00FF)
    scenario.write(0, ring.DESKEW0 + 3, 254)
    scenario.delays = [254, 0, 0, 254]
    for branch in range(4):
        scenario.read(0, ring.DESKEW0 + branch)

    # The branch held back by 254 samples also arrives 150 samples early.
    scenario.carrier(0, profile(3, STRONG, 0.3, leads=(150, 0)))
    scenario.carrier(1, profile(4, MODERATE, 0.3, sample_phases=(2, 0), leads=(0, 150)))
    scenario.stream(2600, irregular=True, spacing=4)
    scenario.status_reads()


def check_deskew(result):
    for c in (0, 1):
        feeder = result.cores[0].carriers[c].feeder
        require(max(feeder.peak_occupancy) < 224, f"carrier {c} FIFO fills up")
        require(max(result.figures(0, c)) < CONVERGED,
                f"carrier {c} did not converge on both branches")
    require(result.reads(0, ring.DESKEW0)[0].data == 254, "DESKEW0 does not clamp 255")
    for branch in range(4):
        stamps = [s[0] for s in result.scenario.samples if s[1] == branch]
        gaps = {b - a for a, b in zip(stamps, stamps[1:])}
        require(min(gaps) >= 3 and {3, 4, 5} <= gaps, f"branch {branch} spacing is regular")


# ============================================================================
# snapshots
# ============================================================================

def build_snapshots(scenario):
    configure(scenario, 0x23, step=9, epoch=5)
    scenario.read(1, ring.EPOCH)
    scenario.carrier(0, profile(3, MODERATE, 0.3))
    scenario.carrier(1, profile(2, STRONG, 0.3, sample_phases=(1, 0)))

    # Arms are written six symbols into an epoch, after the previous update
    # and copy and before the next epoch ends.
    scenario.stream(9 * 80 + 6)
    for slot in range(1, 9):
        scenario.write_slices(ring.SNAP, slot)
        if slot == 1:
            scenario.read(1, ring.SNAP)
        scenario.stream(9)
    scenario.stream(9)
    scenario.write_slices(ring.SNAP, 1)
    scenario.stream(9)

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
    scenario.stream(64)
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
    scenario.write_slices(ring.EPOCH, 9)
    scenario.core_reset()
    scenario.stream(9 * 20)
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
NEGATIVE_CENTRES = ((2, 180, 0.28), (3, 90, 0.28), (1, 180, 0.285),
                    (2, 90, 0.28), (3, 180, 0.28), (1, 90, 0.28))
NEGATIVE_STEPS = (4, 9)
NEGATIVE_SYMBOLS = (2400, 1500)
NEGATIVE_EPOCH = 32


def build_limits(scenario):
    for hop, address, data, final in (
            (0, ring.QAM, 0x0077, 0x0022), (0, ring.CTRL, 0xFFFF, 0x0000),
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
    require(result.starts(0, 0)[0][1] == 3802, "carrier 0 switch not freed by HOLDOFF")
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
SWAP_AFTER_FORCE = 66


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
}


# ============================================================================
# Checks shared by every run
# ============================================================================

def check_common(result):
    for line in result.expected.reads:
        require(line.mask != 0, f"read of {line.address:#x} at hop {line.hop} "
                f"(cycle {line.cycle}) has no defined bits")


def replay(scenario, reading=None):
    saved = {name: getattr(readings, name) for name in ("POWER_OVERFLOW", "FADE_HOLD")}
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
        ours = [s[:3] for s in expected.symbols[c]]
        theirs = [s[:3] for s in other.symbols[c]]
        for n, (a, b) in enumerate(zip(ours, theirs)):
            if a != b:
                return f"carrier {c} segment {a[0]} differs from symbol {n}"
        if len(ours) != len(theirs):
            return f"carrier {c} has {len(theirs)} symbols instead of {len(ours)}"
    return None


def compare_readings(result):
    """Drops compares that depend on how p = 2^27 is held and reports other dependences."""
    notes = []
    for reading in (("POWER_OVERFLOW", "exact"), ("POWER_OVERFLOW", "wrap"),
                    ("FADE_HOLD", "evaluation")):
        other = replay(result.scenario, reading).expected
        difference = first_difference(result.expected, other)
        changed = [ours for ours, theirs in zip(result.expected.reads, other.reads)
                   if (ours.data ^ theirs.data) & ours.mask]
        label = "=".join(reading)
        if reading == ("POWER_OVERFLOW", "exact"):
            require(difference is None, f"symbols depend on {label}: {difference}")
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
    }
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
            figures = result.figures(segment, c)
            mse = f"MSE {figures[0]}/{figures[1]}" if figures else "no MSE"
            print(f"  segment {segment} carrier {c}: {len(symbols)} symbols, {text}, "
                  f"active {core.carriers[c].controller.active}, {mse}")
    for cycle, c in expected.marks:
        ends = [s[3] for s in expected.symbols[c] if s[1] & 1 and s[3] > cycle]
        if ends:
            print(f"  mark at cycle {cycle} on carrier {c}: about {ends[0] + 25 - cycle} cycles "
                  "to the east port")


def main():
    parser = argparse.ArgumentParser(description="Write the bench runs' vector files.")
    parser.add_argument("runs", nargs="*", default=list(RUNS), help="runs to build")
    parser.add_argument("--out", default=CASES, help="folder of the run folders")
    parser.add_argument("--check", action="store_true", help="build and check, write nothing")
    parser.add_argument("--reads", action="store_true", help="list the expected ring reads")
    parser.add_argument("--macs", type=int, choices=(2, 3), default=3,
                        help="MAC lanes per slice; 2 writes each run as macs2_<run>")
    args = parser.parse_args()

    failed = 0
    for name in args.runs:
        scenario = Scenario(name, RUNS[name], Parameters(macs=args.macs))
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
                print(f"    read at cycle {line.cycle} hop {line.hop} address "
                      f"{line.address:#04x}: {line.data:04x} under {line.mask:04x}")
        if not args.check:
            folder = name if args.macs == 3 else f"macs{args.macs}_{name}"
            write_files(os.path.join(args.out, folder), scenario, result.expected)
    print(f"{len(args.runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
