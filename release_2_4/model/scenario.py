# ============================================================================
# scenario.py : builder of cycle-stamped stimulus for one bench run
# ============================================================================

import math
import random
from dataclasses import dataclass

from diveq import registers as ring
from diveq.design import (CORE_PERIOD_PS, OP_CLOCK_STOP, OP_CORE_ASSERT, OP_CORE_PULSE,
                          OP_CORE_RELEASE, OP_END, OP_MARK, OP_READ, OP_RING_ASSERT,
                          OP_RING_RELEASE, OP_TEST_MODE, OP_WINDOW_END, OP_WINDOW_START,
                          OP_SHORT_RESET, OP_WRITE, PHASES, PULSE_CLEAR, PULSE_LATE,
                          RELEASE_EDGES, RING_PERIOD_PS, RING_PHASE_PS, Control,
                          frame_start_edge, release_edge, short_release)
from diveq.feeder import COUNT_LATENCY, MARGIN_EDGES, START_GUARD, Feeder
from diveq.params import Parameters
from stimulus import Branch, Impairment, PointBranch, SymbolSource

# cycle gaps kept by the stimulus
FRAME_GAP = 36
DRAIN_GAP = 80
RESUME_GAP = 280
READ_GAP = 440
COMMAND_GAP = 420
READ_HOLD = 100
RELEASE_GAP = 440
END_GAP = 400

# Frames start eight ring periods (43 core cycles) after a ring release, well
# clear of the four ring edges at which the node still drops words.
RING_SETTLE = 43

# A reset pulse is stamped after the last symbol has left the feeder and
# before it reaches the east port.
PULSE_STAMP = 12

# ring edges from a frame's first word to its word 1 on ring_out
RING_OUT_WORD1 = 5

# A stream that starts this many cycles before a slice register changes
# brings its first symbol to the slice about a cycle before the change, so
# its round starts a few cycles after it.
TIMED_LEAD = 12


@dataclass
class Profile:
    """Signal of one carrier: constellation, paths of each antenna, noise and phase."""
    q: int
    paths: tuple
    noise: float
    phase: int = 0
    sample_phases: tuple = (0, 1)
    leads: tuple = (0, 0)
    points: bool = False


class CarrierStream:
    def __init__(self, profile, delays, rng):
        self.profile = profile
        self.source = SymbolSource(profile.q, random.Random(rng.getrandbits(32)))
        if profile.points:
            self.branches = [PointBranch(self.source, profile.noise,
                                         random.Random(rng.getrandbits(32))) for a in (0, 1)]
        else:
            self.branches = [
                Branch(self.source, profile.paths[a], profile.noise,
                       random.Random(rng.getrandbits(32))) for a in (0, 1)]
        common = max(delays)
        self.pointers = [common - delay for delay in delays]
        for a in (0, 1):
            self.branches[a].bases = [(0, self.pointers[a] - profile.phase)]
        self.next_index = [0, 0]
        self.last_cycle = [-1000, -1000]
        self.marks = {}
        self.pending_start = True


class Scenario:
    def __init__(self, name, seed, params=None):
        self.name = name
        self.params = params or Parameters()
        self.rng = random.Random(seed)
        self.samples = []
        self.controls = []
        self.cursor = RING_SETTLE
        self.last_frame = -1000
        self.last_sample = -1000
        self.last_data_write = -1000
        self.last_command = {}
        self.resume = 0
        self.release = 0
        self.ring_release = 0
        self.delays = [0, 0, 0, 0]
        self.profiles = [None, None]
        self.streams = [None, None]

        # (hop, stamp, data) of requests placed against a waiting snapshot read
        self.races = []

    # ------------------------------------------------------------------------
    # Carriers and segments
    # ------------------------------------------------------------------------

    def carrier(self, c, profile):
        self.profiles[c] = profile
        self.streams[c] = CarrierStream(profile, self.delays[2 * c:2 * c + 2], self.rng)

    def impair(self, c, antenna, after_symbols, gain, noise, mark=False, symbols=None,
               ends_before=0):
        """Fade or loss of one antenna from the given symbol on, for the given
        number of symbols or for good. The switch that the mark counts ends at
        the crossfade end that follows ends_before others."""
        stream = self.streams[c]
        start = stream.pointers[antenna] + 2 * after_symbols
        end = None if symbols is None else start + 2 * symbols
        stream.branches[antenna].impairments.append(Impairment(start, gain, noise, end))
        if mark:
            stream.marks[(antenna, start)] = c | ends_before << 1

    def shift(self, c, antenna, after_symbols, samples):
        """The antenna's path grows by the given number of samples."""
        stream = self.streams[c]
        start = stream.pointers[antenna] + 2 * after_symbols
        base = stream.branches[antenna].bases[-1][1]
        stream.branches[antenna].set_base(start, base + samples)

    # ------------------------------------------------------------------------
    # Sample streams
    # ------------------------------------------------------------------------

    def lone_samples(self, branches, count):
        """Samples on some branches alone, at full rate, so that no feeder starts."""
        start = max(self.cursor, self.resume, self.release + RELEASE_EDGES)
        latest = start
        for branch in branches:
            stream = self.streams[branch >> 1]
            antenna = branch & 1
            cycle = max(start, stream.last_cycle[antenna] + 3)
            first = stream.next_index[antenna]
            for index in range(first, first + count):
                self.samples.append((cycle, branch, stream.branches[antenna].sample(index)))
                cycle += 3
            stream.last_cycle[antenna] = cycle - 3
            stream.next_index[antenna] = first + count
            latest = max(latest, cycle - 3)
        self.last_sample = max(self.last_sample, latest)
        self.cursor = latest + 1
        return start, latest

    def stream(self, symbols, carriers=(0, 1), spacing=None, irregular=False):
        start = max(self.cursor, self.last_data_write + RESUME_GAP, self.resume,
                    self.release + RELEASE_EDGES)
        # Full rate is one symbol in STEPS cycles, so with two MACs the
        # samples come 4 and 5 cycles apart in turn.
        if spacing is None:
            spacing = self.params.steps / 2
        plans = []
        for c in carriers:
            stream = self.streams[c]
            for a in (0, 1):
                first = stream.next_index[a]
                stop = stream.pointers[a] + 2 * symbols
                plans.append((c, a, first, stop))

        origin = start
        for c, a, first, stop in plans:
            stream = self.streams[c]
            slot = first - stream.pointers[a] - stream.profile.leads[a]
            earliest = max(start, stream.last_cycle[a] + 3)
            origin = max(origin, earliest - math.floor(spacing * slot)
                         - stream.profile.sample_phases[a])

        # A feeder that starts in this stream must find the same pair within
        # START_GUARD edges of its start, so the samples after the first of each
        # branch may come a few cycles later.
        gap = 0
        if not irregular:
            gap = self.start_gap(plans, origin, spacing)

        latest = self.cursor
        for c, a, first, stop in plans:
            latest = max(latest, self.branch_samples(c, a, first, stop, origin, spacing, irregular,
                                                     gap))

        # The pairs completed before a feeder's start are skipped, so the
        # stream runs on for as many more samples.
        for c in carriers:
            stream = self.streams[c]
            skip = self.settle_start(c)
            for a in (0, 1):
                if skip:
                    first = stream.next_index[a]
                    latest = max(latest, self.branch_samples(c, a, first, first + skip, origin,
                                                             spacing, irregular))
            stream.pointers = [pointer + 2 * symbols + skip for pointer in stream.pointers]
        self.last_sample = max(self.last_sample, latest)
        self.cursor = latest + 1
        return start, latest

    def sample_cycles(self, c, a, first, stop, origin, spacing, gap, previous):
        """Stamps of a regular stream, the samples after the branch's first one
        delayed by the gap."""
        stream = self.streams[c]
        cycles = []
        for index in range(first, stop):
            slot = index - stream.pointers[a] - stream.profile.leads[a]
            nominal = origin + math.floor(spacing * slot) + stream.profile.sample_phases[a]
            if cycles:
                nominal += gap
            previous = max(nominal, previous + 3)
            cycles.append(previous)
        return cycles

    def branch_samples(self, c, a, first, stop, origin, spacing, irregular, gap=0):
        stream = self.streams[c]
        branch = 2 * c + a
        previous = stream.last_cycle[a]
        cycles = self.sample_cycles(c, a, first, stop, origin, spacing, gap, previous)
        for index, planned in zip(range(first, stop), cycles):
            cycle = planned
            if irregular:
                # random gap held near nominal
                slot = index - stream.pointers[a] - stream.profile.leads[a]
                nominal = origin + math.floor(spacing * slot) + stream.profile.sample_phases[a]
                cycle = previous + self.rng.choice((3, 4, 5))
                if cycle - nominal > 4:
                    cycle = previous + 3
                elif cycle - nominal < -4:
                    cycle = previous + 5
                cycle = max(cycle, nominal - 4, previous + 3)
            self.samples.append((cycle, branch, stream.branches[a].sample(index)))
            if (a, index) in stream.marks:
                self.controls.append(Control(cycle, OP_MARK, data=stream.marks[(a, index)]))
            previous = cycle
        stream.last_cycle[a] = previous
        stream.next_index[a] = max(stream.next_index[a], stop)
        return previous

    def start_feeder(self, c, extra=()):
        """The model's feeder of a carrier with its samples since the release, and
        more stamps (branch, cycle) planned."""
        feeder = Feeder(self.delays[2 * c:2 * c + 2], self.params, self.release)
        taken = self.release + RELEASE_EDGES
        planned = [(cycle, branch) for cycle, branch, _ in self.samples
                   if branch >> 1 == c and cycle >= taken]
        planned += [(cycle, branch) for branch, cycle in extra]
        for cycle, branch in sorted(planned):
            feeder.write(branch & 1, (0, 0), cycle)
        return feeder

    def start_gap(self, plans, origin, spacing):
        pending = {c for c, _, _, _ in plans if self.streams[c].pending_start}
        if not pending:
            return 0
        best, chosen = -1, 0
        for gap in range(2 * self.params.steps):
            worst = MARGIN_EDGES
            for c in pending:
                extra = []
                for plan_c, a, first, stop in plans:
                    if plan_c == c:
                        previous = self.streams[c].last_cycle[a]
                        cycles = self.sample_cycles(c, a, first, stop, origin, spacing, gap,
                                                    previous)
                        extra += [(2 * c + a, cycle) for cycle in cycles]
                feeder = self.start_feeder(c, extra)
                ready = feeder.ready_cycle()
                if ready is not None:
                    worst = min(worst, feeder.margin(ready))
            if worst > best:
                best, chosen = worst, gap
            if best >= START_GUARD:
                break
        return chosen

    def settle_start(self, c):
        """Words that the carrier's feeder skips at its start, found by the
        model's feeder from the samples so far, once they fix the start."""
        stream = self.streams[c]
        if not stream.pending_start:
            return 0
        feeder = self.start_feeder(c)
        ready = feeder.ready_cycle()
        last = [stream.last_cycle[a] for a in (0, 1)]
        if ready is None or any(cycle + COUNT_LATENCY <= ready for cycle in last):
            return 0
        stream.pending_start = False
        return feeder.skip(ready)

    # ------------------------------------------------------------------------
    # Ring frames
    # ------------------------------------------------------------------------

    def frame(self, op, hop, address, data=0, mask=0, earliest=0):
        stamp = max(self.cursor, self.last_frame + FRAME_GAP, self.ring_release + RING_SETTLE,
                    earliest)
        self.controls.append(Control(stamp, op, hop, address, data, mask))
        self.last_frame = stamp
        self.cursor = stamp
        return stamp

    def write(self, hop, address, data, pause=False):
        """With pause, the write is placed in a pause as a data-path write is, as
        a CTRL write that changes the switching bits must be."""
        data_path = pause or (address in ring.TOP_DATA_PATH if hop == 0
                              else address in ring.SLICE_DATA_PATH)
        earliest = self.last_sample + DRAIN_GAP if data_path else 0
        stamp = self.frame(OP_WRITE, hop, address, data, earliest=earliest)
        if data_path:
            self.last_data_write = stamp
        command = (hop == 0 and address in ring.TOP_COMMANDS) or (
            hop > 0 and address in (ring.SNAP, ring.TAP_SEL))
        if command or (hop == 0 and ring.DESKEW0 <= address < ring.DESKEW0 + 4):
            self.last_command[hop] = stamp
        return stamp

    def traffic_delay(self, branch, value, stamp=None):
        """DESKEW of a standby stamped after the last sample so far, so that the
        next stream runs on through it, or at the given stamp inside a stream
        already placed."""
        if stamp is None:
            stamp = max(self.cursor, self.last_frame + FRAME_GAP)
        elif stamp < self.last_frame + FRAME_GAP:
            raise ValueError(f"delay at cycle {stamp} follows the last frame too closely")
        self.controls.append(Control(stamp, OP_WRITE, 0, ring.DESKEW0 + branch, value,
                                     in_traffic=True))
        self.last_frame = max(self.last_frame, stamp)
        self.last_command[0] = stamp
        self.delays[branch] = ring.top_write_value(ring.DESKEW0 + branch, value)
        return stamp

    def start_delay(self, branch, value, stamp):
        """DESKEW of a standby stamped as the streams resume after a FORCE, aimed at
        the evaluation that starts the crossfade."""
        if stamp < self.last_frame + FRAME_GAP:
            raise ValueError(f"delay at cycle {stamp} follows the last frame too closely")
        self.controls.append(Control(stamp, OP_WRITE, 0, ring.DESKEW0 + branch, value,
                                     at_start=True))
        self.last_frame = max(self.last_frame, stamp)
        self.last_command[0] = max(self.last_command.get(0, -1000), stamp)
        self.delays[branch] = ring.top_write_value(ring.DESKEW0 + branch, value)
        return stamp

    def clock_stop(self, stamp, writes=(), pause=False):
        """core_clk stops after the edge of the stamp, and the lines stamped with it
        are worked through in order while it is stopped: writes (hop, address,
        data), reads ("read", hop, address) and the resets "core_assert",
        "core_release", "ring_assert" and "ring_release". With pause, the writes
        count as those of a pause. The core's copy is taken within 64 edges of
        the start."""
        resets = {"core_assert": OP_CORE_ASSERT, "core_release": OP_CORE_RELEASE,
                  "ring_assert": OP_RING_ASSERT, "ring_release": OP_RING_RELEASE}
        self.controls.append(Control(stamp, OP_CLOCK_STOP))
        frames = False
        for step in writes:
            if step in resets:
                self.controls.append(Control(stamp, resets[step]))
                if pause:
                    self.last_data_write = max(self.last_data_write, stamp)
            elif step[0] == "read":
                self.controls.append(Control(stamp, OP_READ, step[1], step[2], mask=0xFFFF))
                self.resume = max(self.resume, stamp + READ_HOLD)
                frames = True
            else:
                hop, address, data = step
                self.controls.append(Control(stamp, OP_WRITE, hop, address, data))
                self.last_command[hop] = max(self.last_command.get(hop, -1000), stamp + PHASES)
                frames = True
        if frames:
            self.last_frame = max(self.last_frame, stamp)
            self.last_command[0] = max(self.last_command.get(0, -1000), stamp + PHASES)
            if pause:
                self.last_data_write = max(self.last_data_write, stamp)
        if "core_release" in writes:
            self.release = stamp + 1
            self.restart_carriers(self.release + RELEASE_EDGES)
        self.cursor = max(self.cursor, stamp + 1)
        return stamp

    def core_release(self, stamp):
        """Release of a core reset asserted with core_clk stopped."""
        self.controls.append(Control(stamp, OP_CORE_RELEASE))
        self.release = stamp
        self.cursor = max(self.cursor, stamp + 1)
        self.restart_carriers(stamp + RELEASE_EDGES)

    def timed_write(self, hop, address, data):
        """STEP or EPOCH written in a pause, with the next stream placed so that its
        first symbol reaches the slice just after the register has changed."""
        stamp = self.frame(OP_WRITE, hop, address, data)
        self.controls[-1].timed = True
        edge = frame_start_edge(stamp) + hop + 3
        change = -(-(RING_PHASE_PS + edge * RING_PERIOD_PS) // CORE_PERIOD_PS)
        self.cursor = change - TIMED_LEAD
        return stamp

    def write_slices(self, address, data, branches=range(4)):
        for branch in branches:
            self.write(branch + 1, address, data)

    def read(self, hop, address, mask=0xFFFF):
        core_value = (address in ring.TOP_CORE_VALUES if hop == 0
                      else address in ring.SLICE_CORE_VALUES)
        earliest = 0
        if core_value:
            earliest = max(self.last_sample + READ_GAP,
                           self.last_command.get(hop, -1000) + COMMAND_GAP,
                           self.release + RELEASE_GAP)
        stamp = self.frame(OP_READ, hop, address, mask=mask, earliest=earliest)
        if core_value:
            self.resume = stamp + READ_HOLD
        return stamp

    def force(self, carriers, mark=True):
        stamp = self.write(0, ring.FORCE, carriers)
        if mark:
            for c in (0, 1):
                if carriers >> c & 1:
                    self.controls.append(Control(stamp, OP_MARK, data=c))
        return stamp

    def slip(self, carriers):
        self.write(0, ring.SLIP, carriers)
        for c in (0, 1):
            if carriers >> c & 1 and self.streams[c] is not None:
                self.streams[c].pointers = [pointer + 1 for pointer in self.streams[c].pointers]

    def set_delay(self, branch, value, applies):
        """DESKEW write; applies tells whether the feeder moves its pointer now."""
        self.write(0, ring.DESKEW0 + branch, value)
        value = ring.top_write_value(ring.DESKEW0 + branch, value)
        stream = self.streams[branch >> 1]
        if applies and stream is not None:
            stream.pointers[branch & 1] += self.delays[branch] - value
        self.delays[branch] = value

    def tap_reads(self, requests):
        """TAP_SEL, then TAP_I and TAP_Q once the result has crossed, slices in turn."""
        queues = {}
        for branch, slot, tap in requests:
            queues.setdefault(branch, []).append((slot, tap))
        outstanding = set()
        while queues or outstanding:
            for branch in sorted(set(queues) | outstanding):
                if branch in outstanding:
                    self.read(branch + 1, ring.TAP_I)
                    self.read(branch + 1, ring.TAP_Q)
                    outstanding.discard(branch)
                if branch in queues:
                    slot, tap = queues[branch].pop(0)
                    if not queues[branch]:
                        del queues[branch]
                    self.write(branch + 1, ring.TAP_SEL, slot | tap << 8)
                    outstanding.add(branch)
        for branch in sorted({request[0] for request in requests}):
            self.read(branch + 1, ring.TAP_STATUS)

    def status_reads(self):
        for branch in range(4):
            self.read(0, ring.MSE0 + branch)
        self.read(0, ring.STATUS)
        self.read(0, ring.SWITCHES)

    # ------------------------------------------------------------------------
    # Resets, marks and the end
    # ------------------------------------------------------------------------

    def wait(self, cycles):
        self.cursor += cycles

    def wait_until(self, cycle):
        self.cursor = max(self.cursor, cycle)

    def restart_carriers(self, first_sample):
        for c in (0, 1):
            if self.profiles[c] is None:
                continue
            self.carrier(c, self.profiles[c])
            self.streams[c].last_cycle = [first_sample - 3] * 2

    def test_mode(self, on):
        self.controls.append(Control(self.cursor, OP_TEST_MODE, data=int(on)))

    def core_pulse(self, carrier, offset):
        """Test-mode core reset shorter than a cycle, fired by the bench the given
        number of cycles after the next soft symbol of the carrier."""
        stamp = max(self.cursor, self.last_sample + PULSE_STAMP)
        self.controls.append(Control(stamp, OP_CORE_PULSE, data=carrier | offset << 8))
        self.release = stamp + PULSE_LATE
        self.cursor = stamp + 1
        self.restart_carriers(stamp + PULSE_CLEAR)
        return stamp

    def short_reset(self, stamp, width_ps, offset_ps):
        """Core reset pulse of the given width in the functional mode, starting the
        given time after the reset lines change for the stamped cycle. The core
        leaves reset as after a release stamped with the first edge after the
        pulse."""
        self.controls.append(Control(stamp, OP_SHORT_RESET, data=width_ps, mask=offset_ps))
        self.release = short_release(stamp, width_ps, offset_ps)
        self.cursor = max(self.cursor, self.release + 1)
        self.restart_carriers(self.release + RELEASE_EDGES)
        return self.release

    def core_reset(self, hold=300, dropped_samples=False, read_during=None):
        """With dropped_samples, samples also come during the reset and at the first
        edge after its release."""
        assert_cycle = max([self.cursor, self.resume]
                           + [c + 100 for c in self.last_command.values()])
        self.controls.append(Control(assert_cycle, OP_CORE_ASSERT))
        release = assert_cycle + hold
        if dropped_samples:
            for c in (0, 1):
                stream = self.streams[c]
                for a in (0, 1):
                    cycle = max(stream.last_cycle[a] + 3, assert_cycle + 4)
                    index = stream.next_index[a]
                    while cycle < release - 4:
                        self.samples.append(
                            (cycle, 2 * c + a, stream.branches[a].sample(index)))
                        index += 1
                        cycle += 3
        if read_during is not None:
            self.frame(OP_READ, *read_during, mask=0xFFFF, earliest=assert_cycle + hold // 2)
        self.controls.append(Control(release, OP_CORE_RELEASE))
        self.release = release
        self.cursor = release + 1
        self.restart_carriers(release + RELEASE_EDGES)
        if dropped_samples:
            for c in (0, 1):
                if self.profiles[c] is not None:
                    for a in (0, 1):
                        sample = self.streams[c].branches[a].sample(0)
                        self.samples.append((release, 2 * c + a, sample))
        return assert_cycle, release

    def ring_reset(self, cycle, hold=120, pause=False):
        """Ring reset placed inside running traffic, which needs no pause unless the
        core takes new configuration at the release (pause). The release moves on
        until a frame stamped with it starts at the first ring edge after it."""
        release = cycle + hold
        while frame_start_edge(release) != release_edge(release):
            release += 1
        self.controls.append(Control(cycle, OP_RING_ASSERT))
        self.controls.append(Control(release, OP_RING_RELEASE))
        self.ring_release = release
        if pause:
            self.resume = max(self.resume, release + RESUME_GAP)
        return cycle, release

    def ring_reset_on_frame(self, hold=120):
        """Ring reset asserted in the first half of the ring cycle in which word 1
        of a write to the read-only ID is on ring_out."""
        stamp = self.frame(OP_WRITE, 0, ring.ID, 0x5A5A)
        edge = frame_start_edge(stamp) + RING_OUT_WORD1
        edge_ps = RING_PHASE_PS + edge * RING_PERIOD_PS
        # The bench changes a reset half a core period before the stamped edge.
        cycle = (edge_ps + 1000 + CORE_PERIOD_PS // 2) // CORE_PERIOD_PS + 1
        assert cycle * CORE_PERIOD_PS - CORE_PERIOD_PS // 2 < edge_ps + RING_PERIOD_PS // 2 - 1000
        return self.ring_reset(cycle, hold)

    def release_frame_cycle(self, release, edges_after):
        """First stamp of a frame that starts the given number of ring edges after
        the first edge that follows a ring release."""
        edge = release_edge(release) + edges_after
        stamp = release
        while frame_start_edge(stamp) < edge:
            stamp += 1
        return stamp

    def frame_at(self, cycle, op, hop, address, data=0, mask=0xFFFF):
        self.controls.append(Control(cycle, op, hop, address, data, mask))

    def window(self, start, end):
        self.controls.append(Control(start, OP_WINDOW_START))
        self.controls.append(Control(end, OP_WINDOW_END))

    def finish(self):
        stamp = max(self.cursor, self.last_sample + END_GAP, self.last_frame + FRAME_GAP)
        self.controls.append(Control(stamp, OP_END))
        self.samples.sort(key=lambda s: (s[0], s[1]))
        self.controls.sort(key=lambda c: c.cycle)
