# ============================================================================
# design.py : whole design replayed from cycle-stamped stimulus
# ============================================================================

from dataclasses import dataclass, field

from . import registers as reg
from .core import Core
from .counts import CLEAR_EDGES, CountClear, CountError, read_outcomes
from .decision import AmbiguityError, StimulusError
from .params import SLOTS, TAPS, Parameters
from .registers import RingRegisters

# ops of the control file
OP_WRITE = 0
OP_READ = 1
OP_CORE_ASSERT = 2
OP_CORE_RELEASE = 3
OP_RING_ASSERT = 4
OP_RING_RELEASE = 5
OP_MARK = 6
OP_WINDOW_START = 7
OP_WINDOW_END = 8
OP_END = 9
OP_TEST_MODE = 10
OP_CORE_PULSE = 11
OP_READ_EITHER = 12
OP_RACE = 13
OP_CLOCK_STOP = 14
OP_SHORT_RESET = 15

# Cycle margins of the stimulus rules. The RTL's own latencies are not
# modelled, so every stamp that matters keeps these distances.
FRAME_SPACING = 34
CROSSING_EARLY = 20
CROSSING_LATE = 60
DRAIN = 40
PAUSE_AFTER_WRITE = 240
READ_SETTLE = 360
FRESH_AFTER_RELEASE = 400
RESET_EDGE = 3
IN_FLIGHT_MAX = 12
CORE_READ_TIME = 100

# A standby delay written in traffic restarts the branch's average when the
# core applies it, up to about 110 ns after word 3, and updates of symbols
# sent shortly before the write may still follow the restart.
ROUGH_EXTRA_UPDATES = 8

# The bench fires a reset pulse a few symbols after its stamp, so the model
# places the release this much later and keeps samples clear of it. The core
# leaves reset at the end of the pulse, ahead of the release placed here, so
# the samples also wait for the feeder's earliest start after it.
PULSE_LATE = 60
PULSE_CLEAR = 140
PULSE_AFTER_SEND = 16

# A delay that reaches the core's copy moves the feeder's earliest start to
# this many edges after the copy.
DELAY_START = 2

# The core's copy takes a written value at the third core edge after the ring
# edge at which the top node's busy flag falls, and the feeder applies a
# standby delay two edges after the copy at the earliest.
COPY_EDGE = 3
DELAY_APPLY = 2

# Transfers sampled at the first four rising edges after a reset release are
# dropped, so the first one taken is sampled at the fifth.
RELEASE_EDGES = 4

# A slice node's core-running flag rises by the fifth ring edge after a core
# reset release, with one edge to spare here.
SLICE_FLAG_EDGES = 6

# A node takes word 3 of its frame three ring edges after word 0 and drops
# the busy flag two edges later. A symbol sent this many cycles before that
# fall has reached the slice and started its round.
BUSY_FALL_WORDS = 5
TAKE_MARGIN = 10

# Clock placement of the bench in ps from the core edge of cycle 0. A reset
# line stamped r releases half a core period before the edge of cycle r.
CORE_PERIOD_PS = 6666
RING_PERIOD_PS = 40000

# The bench starts the ring clock high at 3.3 ns and holds both resets for 16
# core cycles, so cycle 0 is the 17th core edge, half a period after time 0.
BENCH_RING_START_PS = 3300
BENCH_RESET_CYCLES = 16


def ring_phase(core_period_ps):
    """Last ring edge at or before the core edge of cycle 0."""
    cycle0_ps = (2 * BENCH_RESET_CYCLES + 1) * core_period_ps // 2
    offset = (BENCH_RING_START_PS - cycle0_ps) % RING_PERIOD_PS
    return offset - RING_PERIOD_PS if offset else 0


RING_PHASE_PS = ring_phase(CORE_PERIOD_PS)

# Copy of the top's configuration after core_clk starts again, in edges from
# the first rising edge after the start. The bridge's phase count runs from
# the first edge after the core leaves reset, and its refresh at phase 24
# comes once in 64 edges. A command written with the clock stopped acts from
# edge 5.
PHASES = 64
REFRESH_PHASE = 24
TOGGLE_EDGE = 3
COMMAND_EDGE = 5

# Only these may be written with the clock stopped while symbols flow, and
# only together with a command, whose toggle takes the copy at edge 3.
STOPPED_IN_TRAFFIC = (reg.FADE_THR, reg.CONV_THR, reg.HYST, reg.HOLDOFF)

# Evaluations that the core may make with either copy, around a stop in
# traffic, as estimated from the feeder's send cycles
STOP_EARLY = 10
STOP_LATE = 60

# A read returns a core value at most 2 us old. After a ring reset the ring's
# copy of the core values reads 0 until its first refresh, and after one with
# core_clk stopped, until the first refresh after the start.
READ_AGE_PS = 2_000_000
REFRESH_RING_EDGES = 16
REFRESH_AFTER_STOP = PHASES + 100

# A ring reset asserted within this much of the ring edge of word 3 of a
# CLEAR leaves open whether the node took the word. One that follows the
# edge within six core cycles may keep the clear from acting.
RESET_GUARD_PS = 1000
RESET_RACE_CYCLES = 6


# A short core reset pulse may end no nearer than this to a core edge, nor
# start within it after the edge of its stamp.
PULSE_EDGE_GUARD_PS = 1000


def short_release(stamp, width_ps, offset_ps):
    """Release stamp equivalent to a pulse that starts offset_ps after the reset
    lines change for the stamped cycle, half a period before its edge: the
    first core edge after the pulse."""
    start = stamp * CORE_PERIOD_PS - CORE_PERIOD_PS // 2 + offset_ps
    end = start + width_ps
    if offset_ps < 0 or start > stamp * CORE_PERIOD_PS - PULSE_EDGE_GUARD_PS:
        raise StimulusError(f"reset pulse at cycle {stamp} starts near or after its edge")
    release = -(-end // CORE_PERIOD_PS)
    if min(end - (release - 1) * CORE_PERIOD_PS, release * CORE_PERIOD_PS - end) \
            < PULSE_EDGE_GUARD_PS:
        raise StimulusError(f"reset pulse at cycle {stamp} ends near a core edge")
    return release


def ring_edge_after(time_ps):
    """Index of the first ring rising edge after the given time."""
    return (time_ps - RING_PHASE_PS) // RING_PERIOD_PS + 1


def frame_start_edge(cycle):
    """Ring edge that samples the first word of a frame stamped at cycle."""
    return ring_edge_after(cycle * CORE_PERIOD_PS)


def release_edge(cycle):
    """First ring edge after a ring reset release stamped at cycle."""
    return ring_edge_after(cycle * CORE_PERIOD_PS - CORE_PERIOD_PS // 2)


def ring_edge_ps(edge):
    return RING_PHASE_PS + edge * RING_PERIOD_PS


def core_edge_after(time_ps):
    """Index of the first core rising edge after the given time. No ring edge
    falls on a core edge."""
    return -(-time_ps // CORE_PERIOD_PS)


def delay_earliest(cycle):
    """First cycle at which the feeder can apply a delay written in a frame
    stamped at cycle."""
    fall = frame_start_edge(cycle) + BUSY_FALL_WORDS
    return core_edge_after(ring_edge_ps(fall)) + COPY_EDGE - 1 + DELAY_APPLY


@dataclass
class Control:
    cycle: int
    op: int
    hop: int = 0
    address: int = 0
    data: int = 0
    mask: int = 0
    timed: bool = False
    in_traffic: bool = False
    at_start: bool = False


@dataclass
class ClockStop:
    cycle: int
    phase: int
    load_edge: int
    toggles: dict = field(default_factory=dict)
    slice_toggles: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    snap_writes: dict = field(default_factory=dict)
    tap_writes: set = field(default_factory=set)
    commands: bool = False
    core_reset: bool = False
    ring_reset: bool = False


@dataclass
class Expected:
    symbols: tuple = field(default_factory=lambda: ([], []))
    marks: list = field(default_factory=list)
    window: list = field(default_factory=list)
    reads: list = field(default_factory=list)


class Design:
    def __init__(self, params=None):
        self.params = params or Parameters()
        self.registers = RingRegisters(self.params.swap_symbols)
        self.core = Core(self.registers, self.params, 0)
        self.cores = [self.core]
        self.segment = 0
        self.core_assert = None
        self.ring_assert = None
        self.ring_release = 0
        self.view_before = None
        self.hold_until = 0
        self.state_change = {}
        self.last_frame = -1000
        self.last_frame_inert = False
        self.last_command = -1000
        self.last_core_read = -1000
        self.discarded_command = None
        self.dropped_sample = None
        self.dropped_frames = []
        self.ring_resets = []
        self.stopped_ring_resets = []
        self.disarm_at_release = False
        self.test_mode = False
        self.pulse_clear = None
        self.last_clear = None
        self.count_reads = []
        self.stop = None
        self.copy_cycle = None
        self.top_frames = []
        self.clear_toggles()
        self.clear_slice_toggles()
        self.expected = Expected()

    # ------------------------------------------------------------------------
    # Replay
    # ------------------------------------------------------------------------

    def replay(self, samples, controls):
        events = [(s[0], 1, i) for i, s in enumerate(samples)]
        events += [(c.cycle, 0, i) for i, c in enumerate(controls)]
        events.sort()
        for cycle, kind, index in events:
            self.advance(cycle)
            if kind == 1:
                _, branch, word = samples[index]
                self.sample(cycle, branch, word)
            else:
                self.control(controls[index])
        self.advance(1 << 40)
        self.resolve_count_reads()
        return self.expected

    def advance(self, until):
        if self.stop is not None and until > self.stop.cycle:
            self.finish_stop()
        if self.core is None:
            return
        while self.copy_cycle is not None and self.copy_cycle < until:
            self.send_symbols(self.copy_cycle)
            self.take_copy()
        self.send_symbols(until)

    def send_symbols(self, until):
        for carrier in self.core.carriers:
            while True:
                ready = carrier.ready_cycle()
                if ready is None or ready >= until:
                    break
                if ready < self.hold_until:
                    raise StimulusError(
                        f"carrier {carrier.index} symbol {carrier.symbol} near cycle {ready} "
                        f"inside a pause that ends at {self.hold_until}")
                carrier.step(ready)
                for unit in carrier.slices:
                    unit.round_sent(ready)
                flags, value, _, completed, held = carrier.outputs[-1]
                self.expected.symbols[carrier.index].append((self.segment, flags, value, ready,
                                                             completed, held))

    def last_send(self):
        sends = [c.feeder.last_send for c in self.core.carriers if c.feeder.last_send is not None]
        return max(sends) if sends else None

    # ------------------------------------------------------------------------
    # Samples
    # ------------------------------------------------------------------------

    def sample(self, cycle, branch, word):
        if self.pulse_clear is not None and cycle < self.pulse_clear:
            raise StimulusError(f"sample at cycle {cycle} near a core reset pulse")
        if self.core is None:
            if cycle - self.core_assert < RESET_EDGE:
                raise StimulusError(f"sample at cycle {cycle} on a core reset edge")
            self.dropped_sample = cycle
            return
        if cycle - self.core.release_cycle < RELEASE_EDGES:
            if self.test_mode:
                raise StimulusError(f"sample at cycle {cycle} right after a test-mode release")
            self.core.dropped_samples.append((cycle, branch))
            return
        self.core.write_sample(branch, word, cycle)

    # ------------------------------------------------------------------------
    # Control lines
    # ------------------------------------------------------------------------

    def control(self, line):
        # a read resolved by an earlier replay starts afresh
        if line.op == OP_READ_EITHER:
            line.op, line.mask = OP_READ, 0xFFFF
        handler = {
            OP_CLOCK_STOP: self.clock_stop,
            OP_WRITE: self.ring_write,
            OP_READ: self.ring_read,
            OP_CORE_ASSERT: self.core_reset_assert,
            OP_CORE_RELEASE: self.core_reset_release,
            OP_RING_ASSERT: self.ring_reset_assert,
            OP_RING_RELEASE: self.ring_reset_release,
            OP_TEST_MODE: self.set_test_mode,
            OP_CORE_PULSE: self.core_reset_pulse,
            OP_SHORT_RESET: self.short_core_reset,
        }.get(line.op)
        if line.op in (OP_WRITE, OP_READ):
            stopped = self.stop is not None and line.cycle == self.stop.cycle
            if stopped and self.ring_assert is not None:
                raise StimulusError(f"ring frame at cycle {line.cycle} inside a ring reset with "
                                    "core_clk stopped")
            if line.cycle - self.last_frame < FRAME_SPACING and not stopped:
                raise StimulusError(f"ring frame at cycle {line.cycle} follows too closely")
            if line.op == OP_WRITE and line.hop == 0 and not stopped:
                self.top_frames.append(line.cycle)
            self.last_frame = line.cycle
            self.last_frame_inert = False
            if self.frame_dropped(line):
                return
        if handler:
            handler(line)
        elif line.op == OP_MARK:
            self.expected.marks.append((line.cycle, line.data & 1))
        elif line.op in (OP_WINDOW_START, OP_WINDOW_END):
            self.expected.window.append(line.cycle)

    def frame_dropped(self, line):
        """Whether the ring reset drops the frame. A write that straddles the end of
        the window loses its first words, so it never completes and is dropped too."""
        first = release_edge(self.ring_release)
        start = frame_start_edge(line.cycle)
        if self.ring_assert is None and start >= first + RELEASE_EDGES:
            return False
        if line.op == OP_READ:
            raise StimulusError(f"ring read at cycle {line.cycle} is dropped by a ring reset")
        self.dropped_frames.append(line.cycle)
        return True

    def require_pause(self, cycle, what):
        if self.core is None:
            return
        last = self.last_send()
        if last is not None and last + DRAIN > cycle:
            raise StimulusError(
                f"{what} at cycle {cycle} with the symbol of cycle {last} in flight")
        self.hold_until = max(self.hold_until, cycle + PAUSE_AFTER_WRITE)

    def slice_flag_risen(self, line):
        """A slice node's core-running flag rises at the fourth or fifth ring edge
        after a core reset release, and a SNAP or TAP_SEL whose word 3 comes
        before it makes no request, so one near it is refused."""
        word3 = frame_start_edge(line.cycle) + line.hop + 3
        release = release_edge(self.core.release_cycle)
        if word3 <= release + SLICE_FLAG_EDGES:
            raise StimulusError(f"slice command at cycle {line.cycle} meets the rise of the "
                                "core-running flag")

    def command_taken(self, cycle):
        """Whether a command stamped at cycle reaches a running core."""
        self.last_command = cycle
        if self.core is None:
            if cycle - self.core_assert < RESET_EDGE:
                raise StimulusError(f"command at cycle {cycle} on a core reset edge")
            self.discarded_command = cycle
            return False
        if cycle + CROSSING_EARLY < self.core.release_cycle + 4 + RESET_EDGE:
            raise StimulusError(f"command at cycle {cycle} within the discard window")
        return True

    def ring_write(self, line):
        if line.timed:
            self.timed_write(line)
            return
        hop, address, cycle = line.hop, line.address, line.cycle
        if self.stopped(cycle):
            self.stopped_write(line)
            return
        if self.registers.stopped is not None and hop == 0 and address not in reg.TOP_COMMANDS:
            raise StimulusError(f"write at cycle {cycle} while the copy of a stop is pending")
        before = self.registers.top[reg.CTRL]
        value = self.registers.write(hop, address, line.data)
        if value is None:
            self.last_frame_inert = True
            return
        self.flip_toggles(hop, address, value)

        if hop == 0:
            if line.in_traffic:
                self.traffic_delay(line, value)
                return
            if line.at_start:
                self.start_delay(line, value)
                return
            if self.rough_branches() and (address == reg.LEAK
                                          or (address == reg.CONV_THR and value != 0)):
                raise StimulusError(f"write of {address:#x} at cycle {cycle} while a standby "
                                    "figure is rough")
            if address in reg.TOP_DATA_PATH or (address == reg.CTRL
                                                and self.switching_change(before, value)):
                self.require_pause(cycle, "data-path write")
            if address == reg.CLEAR:
                self.clear_command(value, cycle)
            elif address in reg.TOP_COMMANDS:
                if self.command_taken(cycle):
                    self.top_command(address, value, cycle)
            elif reg.DESKEW0 <= address < reg.DESKEW0 + 4 and self.core is not None:
                branch = address - reg.DESKEW0
                self.core.carriers[branch >> 1].set_delay(branch & 1, value,
                                                          cycle + CROSSING_LATE + DELAY_START)
                self.state_change[0] = cycle
            return

        branch = hop - 1
        if address in reg.SLICE_DATA_PATH:
            self.require_pause(cycle, "data-path write")
        if address not in (reg.SNAP, reg.TAP_SEL):
            return
        if self.core is None:
            # stored with no request while the slice's core-running flag is low
            return
        self.slice_flag_risen(line)
        if not self.command_taken(cycle):
            return
        equalizer = self.core.slices[branch]
        if address == reg.SNAP:
            equalizer.arm(value)
            equalizer.snap_shown = None
        else:
            slot, tap = value & 0xF, value >> 8
            if slot > SLOTS or tap >= TAPS:
                raise StimulusError("TAP_SEL outside the defined slots and taps")
            # A working-set request is served within one round of its arrival.
            equalizer.request_tap(slot, tap, cycle + CROSSING_LATE + self.params.steps)
            if slot == 0 and equalizer.swap_pending():
                raise AmbiguityError("working-set read while a bank swap is due")
        self.state_change[hop] = cycle

    def rough_branches(self):
        if self.core is None:
            return []
        return [b for b in range(4) if self.core.monitor(b).rough]

    def traffic_delay(self, line, value):
        """DESKEW of a standby branch written while its carrier runs. The core
        applies it some symbols after the model does, so the branch's samples,
        taps and average are known only roughly until the next core reset. With
        CONV_THR at 0 no start reads its figure, and a read of its figure
        compares only bit 15, which a restart sets."""
        address, cycle = line.address, line.cycle
        if not reg.DESKEW0 <= address < reg.DESKEW0 + 4 or self.core is None:
            raise StimulusError(f"write at cycle {cycle} in traffic is not a delay of a "
                                "running core")
        if self.registers.converged_threshold != 0:
            raise StimulusError(f"delay written at cycle {cycle} in traffic with CONV_THR above 0")
        branch = address - reg.DESKEW0
        carrier = self.core.carriers[branch >> 1]
        controller = carrier.controller
        if ((branch & 1) == controller.next_active or controller.running
                or controller.request is not None or not carrier.feeder.started):
            raise StimulusError(f"delay written at cycle {cycle} in traffic is not for a "
                                "quiet standby")
        monitor = carrier.monitors[branch & 1]
        monitor.rough = True
        monitor.rough_leak = self.registers.leak
        carrier.slices[branch & 1].rough = True
        carrier.feeder.rough[branch & 1] = True
        carrier.set_delay(branch & 1, value)
        self.state_change[0] = cycle

    def start_delay(self, line, value):
        """DESKEW of a standby written as its carrier's stream resumes with a forced
        request pending, aimed at the evaluation that starts the crossfade. The
        model requires the feeder to take it at or after that evaluation's
        condition register edge, so that it waits for the crossfade's end and
        then, with the branch active, for the next core reset."""
        address, cycle = line.address, line.cycle
        if not reg.DESKEW0 <= address < reg.DESKEW0 + 4 or self.core is None:
            raise StimulusError(f"write at cycle {cycle} aimed at a start is not a delay of a "
                                "running core")
        branch = address - reg.DESKEW0
        carrier = self.core.carriers[branch >> 1]
        controller = carrier.controller
        if ((branch & 1) == controller.next_active or carrier.aimed is not None
                or not carrier.feeder.started or carrier.monitors[branch & 1].rough
                or (controller.request is None and not controller.running)):
            raise StimulusError(f"delay written at cycle {cycle} is not aimed at the forced start "
                                "of a standby")
        carrier.aim_delay(branch & 1, value, delay_earliest(cycle))
        self.state_change[0] = cycle

    @staticmethod
    def switching_change(before, after):
        """Whether a CTRL write changes what the switch controllers use now: the
        switching bits, or a preferred branch while its carrier reverts."""
        changed = before ^ after
        reverting = (before | after) >> 2 & 3
        return bool(changed & reg.CTRL_SWITCHING or changed & reverting)

    def timed_write(self, line):
        """STEP or EPOCH written in a pause so that the slice's register changes just
        before the first symbol of an epoch reaches it. The core's copy waits for the
        busy flag, which falls two ring cycles after the change, so that epoch still
        takes the old value."""
        if line.hop == 0 or line.address not in (reg.STEP, reg.EPOCH) or self.core is None:
            raise StimulusError("only STEP and EPOCH of a running slice are written timed")
        last = self.last_send()
        if last is not None and last + DRAIN > line.cycle:
            raise StimulusError(f"timed write at cycle {line.cycle} with a symbol in flight")
        branch = line.hop - 1
        old = self.registers.slices[branch][line.address]
        self.registers.write(line.hop, line.address, line.data)
        self.registers.defer(branch, line.address, old)

        # ring edge after which the core's copy may change
        busy_fall = frame_start_edge(line.cycle) + line.hop + BUSY_FALL_WORDS
        self.core.carriers[branch >> 1].timed_limit[branch & 1] = (
            (RING_PHASE_PS + busy_fall * RING_PERIOD_PS) // CORE_PERIOD_PS - TAKE_MARGIN)
        self.state_change[line.hop] = line.cycle

    def clear_command(self, value, cycle):
        """CLEAR only returns flags and counts to 0, as a core reset does, so one that
        meets a core reset leaves the same values whether it acts or not."""
        self.last_clear = None
        if self.core is None or cycle + CROSSING_EARLY < self.core.release_cycle + 4 + RESET_EDGE:
            return
        if value & 1:
            self.core.clear_flags()
        word3_ps = ring_edge_ps(frame_start_edge(cycle) + 3)
        event = None
        if value & 2:
            first = core_edge_after(word3_ps) + CLEAR_EDGES[0] - 1
            event = CountClear(first, first + CLEAR_EDGES[-1] - CLEAR_EDGES[0])
            self.core.count_clears.append(event)
        self.last_clear = (cycle, word3_ps, event, value)
        self.state_change[0] = cycle

    def top_command(self, address, value, cycle):
        for c in (0, 1):
            if value >> c & 1 and address == reg.FORCE:
                self.core.carriers[c].controller.force(cycle + CROSSING_LATE)
            elif value >> c & 1 and address == reg.SLIP:
                self.core.carriers[c].feeder.slip()
        self.state_change[0] = cycle

    # ------------------------------------------------------------------------
    # Stopped core clock
    # ------------------------------------------------------------------------

    def stopped(self, cycle):
        """Whether a line stamped at cycle is worked through with the clock stopped."""
        return self.stop is not None and cycle == self.stop.cycle

    def held_phase(self, cycle):
        """Phase count of the core bridge after the edge of the given cycle."""
        return (cycle - self.core.release_cycle - RELEASE_EDGES + 1) % PHASES

    def busy_flag(self, cycle):
        """The top node's busy flag at the core edge of the given cycle. It rises at
        the ring edge of word 2 and falls two edges after word 3."""
        time_ps = cycle * CORE_PERIOD_PS
        for stamp in self.top_frames[-4:]:
            first = frame_start_edge(stamp)
            if ring_edge_ps(first + 2) < time_ps < ring_edge_ps(first + BUSY_FALL_WORDS):
                return True
        return False

    def load_edge(self, cycle):
        """Edge after the start at which the load at the flag's fall takes the copy,
        for a clock stopped after the edge of the given cycle, or 0. The two stages
        of the synchronizer hold the flag of that edge and the one before, and the
        pending flag that of the edge before those."""
        if self.busy_flag(cycle):
            return 3
        if self.busy_flag(cycle - 1):
            return 2
        if self.busy_flag(cycle - 2):
            return 1
        return 0

    def clock_stop(self, line):
        """core_clk stops after the edge of the line's cycle. The lines stamped
        with the stop after it are worked through while it is stopped, and the
        bench starts the clock again once the ring is idle."""
        cycle = line.cycle
        if self.core is None or self.stop is not None or self.ring_assert is not None:
            raise StimulusError(f"clock stop at cycle {cycle} without a running core")
        if self.copy_cycle is not None:
            if self.copy_cycle <= cycle:
                self.take_copy()
            else:
                self.copy_cycle = None
        self.registers.stop()
        self.stop = ClockStop(cycle, self.held_phase(cycle), self.load_edge(cycle),
                              dict(self.toggles), [dict(t) for t in self.slice_toggles])

    # ------------------------------------------------------------------------
    # Command toggles of the ring nodes
    # ------------------------------------------------------------------------

    def clear_toggles(self):
        """A ring reset clears the toggles of the top's commands."""
        self.toggles = dict.fromkeys(reg.TOP_COMMANDS, 0)

    def clear_slice_toggles(self):
        """The slices' request channels are cleared by the core reset alone."""
        self.slice_toggles = [dict.fromkeys((reg.SNAP, reg.TAP_SEL), 0) for _ in range(4)]

    def flip_toggles(self, hop, address, value):
        if hop == 0 and address in reg.TOP_COMMANDS:
            self.toggles[address] ^= value
        elif hop > 0 and address in (reg.SNAP, reg.TAP_SEL):
            self.slice_toggles[hop - 1][address] ^= 1

    def toggle_changes(self, stop):
        """Toggle bits that differ from those of the stop, which the core sees change
        after the start."""
        top = {address: bits ^ stop.toggles[address] for address, bits in self.toggles.items()}
        slices = [{address: bit ^ before[address] for address, bit in now.items()}
                  for now, before in zip(self.slice_toggles, stop.slice_toggles)]
        return top, slices

    # ------------------------------------------------------------------------
    # Lines worked through with the clock stopped
    # ------------------------------------------------------------------------

    def stopped_write(self, line):
        hop, address, cycle = line.hop, line.address, line.cycle
        value = self.registers.write(hop, address, line.data)
        if value is None:
            return
        self.flip_toggles(hop, address, value)
        if hop > 0:
            if address == reg.SNAP:
                self.stop.snap_writes[hop - 1] = value
            elif address == reg.TAP_SEL:
                self.stop.tap_writes.add(hop - 1)
            elif address in reg.SLICE_DATA_PATH:
                # A slice copies in every cycle with its flag low, so it takes
                # the value in the first edges after the start.
                self.require_pause(cycle, "slice write with core_clk stopped")
            return
        if address in reg.TOP_COMMANDS:
            self.stop.commands = True
        else:
            self.stop.writes.append(address)

    def stopped_core_assert(self, line):
        """Commands written while the core is in reset are discarded, and the core
        that leaves it copies the whole configuration."""
        self.stop.core_reset = True
        self.core_reset_assert(line)

    def stopped_core_release(self, line):
        """The core leaves reset at the fourth edge after the start, as after a
        release stamped with the first edge."""
        release = Control(line.cycle + 1, OP_CORE_RELEASE)
        self.discarded_command = None
        self.core_reset_release(release)

    def stopped_ring_assert(self, line):
        """The ring registers and toggles reset while the core keeps the copy from
        before the stop. A toggle that was 1 changes, and the core, which saw no
        edge of the reset, takes it as a command after the start."""
        cycle = line.cycle
        if self.core is None or self.stop.core_reset or self.stop.ring_reset:
            raise StimulusError(f"ring reset at cycle {cycle} with core_clk stopped needs a "
                                "running core and one reset")
        if any(unit.armed_slot for unit in self.core.slices) or self.registers.deferred:
            raise StimulusError(f"ring reset at cycle {cycle} with core_clk stopped and a "
                                "snapshot armed or a timed write pending")
        self.require_pause(cycle, "ring reset with core_clk stopped")
        self.ring_assert = cycle
        self.registers.reset()
        self.clear_toggles()
        for unit in self.core.slices:
            unit.ring_reset()

    def stopped_ring_release(self, line):
        if self.ring_assert is None:
            raise StimulusError(f"ring reset released at cycle {line.cycle} without assertion")
        self.ring_assert = None
        self.stop.ring_reset = True
        self.stopped_ring_resets.append(line.cycle)

    def finish_stop(self):
        """The clock starts again. Every toggle bit that changed across the stop
        arrives at edge 2, and the command acts from edge 5. The copy takes the
        configuration at the load of a fall that the synchronizer has not yet
        passed on, else at the refresh or at edge 3 after a toggle, whichever
        comes first."""
        stop, self.stop = self.stop, None
        cycle = stop.cycle
        if stop.core_reset:
            return
        toggles, slice_toggles = self.toggle_changes(stop)
        toggled = any(toggles.values())
        if stop.load_edge:
            edge = stop.load_edge
        else:
            edge = (REFRESH_PHASE - stop.phase) % PHASES + 1
            if toggled:
                edge = min(edge, TOGGLE_EDGE)
        self.copy_cycle = cycle + edge

        in_traffic = bool(stop.writes) and toggled and set(stop.writes) <= set(STOPPED_IN_TRAFFIC)
        if in_traffic:
            # The model evaluates a symbol as it is sent, well before the core
            # does, so the copy of edge 3 stands for every symbol sent after the
            # stop. The window covers the evaluations that the core makes in
            # between.
            old = self.registers.view(self.registers.stopped)
            new = self.registers.view(self.registers.top)
            forced = toggles[reg.FORCE]
            for carrier in self.core.carriers:
                carrier.controller.watch(cycle - STOP_EARLY, cycle + STOP_LATE, old, new,
                                         bool(forced >> carrier.index & 1))
            self.take_copy()
        elif stop.writes:
            self.require_pause(cycle, "write with core_clk stopped")

        # A slice command written twice makes no request. SNAP shows the slot
        # written last with no copy armed, and TAP_STATUS.ready reads 0, as
        # from any TAP_SEL write, until a later request is served.
        for branch, changes in enumerate(slice_toggles):
            if any(changes.values()):
                raise StimulusError(f"slice command at cycle {cycle} written once with "
                                    "core_clk stopped")
            if branch in stop.tap_writes:
                self.core.slices[branch].tap_ready_cleared = True
                self.state_change[branch + 1] = cycle
            if branch in stop.snap_writes:
                equalizer = self.core.slices[branch]
                if equalizer.armed_slot:
                    raise StimulusError(f"SNAP written twice at cycle {cycle} with a slot armed")
                equalizer.snap_shown = stop.snap_writes[branch]
                self.state_change[branch + 1] = cycle

        # Commands act in one cycle, so a sticky flag that a dropped FORCE sets
        # in that cycle stays set through the CLEAR.
        if toggled and not self.command_taken(cycle):
            return
        for address in (reg.CLEAR, reg.FORCE, reg.SLIP):
            bits = toggles[address]
            if not bits:
                continue
            if address == reg.SLIP:
                self.require_pause(cycle, "SLIP with core_clk stopped")
            if address == reg.CLEAR and bits & 1:
                self.core.clear_flags()
            if address == reg.CLEAR and bits & 2:
                edge = cycle + COMMAND_EDGE
                self.core.count_clears.append(CountClear(edge, edge))
            for c in (0, 1):
                if bits >> c & 1 and address == reg.FORCE:
                    self.core.carriers[c].controller.force(cycle + COMMAND_EDGE)
                elif bits >> c & 1 and address == reg.SLIP:
                    self.core.carriers[c].feeder.slip()
            self.state_change[0] = cycle
        if stop.commands:
            self.last_command = cycle

    def take_copy(self):
        """The core's copy takes the top's registers. A delay that changes goes to
        the feeder as a write with the clock running does."""
        cycle, self.copy_cycle = self.copy_cycle, None
        before = dict(self.registers.core_top)
        self.registers.take_copy()
        after = self.registers.core_top
        changed = [address for address, value in after.items() if before.get(address) != value]
        for address in changed:
            if reg.DESKEW0 <= address < reg.DESKEW0 + 4:
                branch = address - reg.DESKEW0
                self.core.carriers[branch >> 1].set_delay(branch & 1, after[address],
                                                          cycle + DELAY_START)
        if changed:
            self.state_change[0] = max(self.state_change.get(0, -1000), cycle)

    # ------------------------------------------------------------------------
    # Reads
    # ------------------------------------------------------------------------

    def ring_read(self, line):
        hop, address, cycle = line.hop, line.address, line.cycle
        core_value = (address in reg.TOP_CORE_VALUES if hop == 0
                      else address in reg.SLICE_CORE_VALUES)
        unrefreshed = any(cycle - stop < REFRESH_AFTER_STOP for stop in self.stopped_ring_resets)
        if not core_value:
            value, mask = self.registers.config_read(hop, address), 0xFFFF
        elif self.stopped(cycle) and self.stop.ring_reset:
            # The ring's copy of the core values is refreshed only after the start.
            value, mask = 0, 0xFFFF
        elif unrefreshed or (self.stopped(cycle) and self.stop.core_reset):
            raise StimulusError(f"core read at cycle {cycle} of a copy that a reset with "
                                "core_clk stopped left open")
        elif self.core is None:
            if cycle - self.core_assert < CORE_READ_TIME:
                raise StimulusError(f"core read at cycle {cycle} right after a core reset")
            value, mask = 0, 0xFFFF
        elif hop == 0 and address == reg.SWITCHES:
            self.count_read(line)
            return
        else:
            value, mask = self.core_read(hop, address, cycle)
        mask &= line.mask
        line.data = value & mask
        line.mask = mask
        self.expected.reads.append(line)

    def core_read(self, hop, address, cycle):
        if cycle - self.core.release_cycle < FRESH_AFTER_RELEASE:
            raise StimulusError(f"core read at cycle {cycle} too soon after release")
        last = self.last_send()
        if last is not None and last + READ_SETTLE > cycle:
            raise StimulusError(f"core read at cycle {cycle} with symbol of cycle {last} recent")
        if cycle - self.state_change.get(hop, -1000) < READ_SETTLE:
            raise StimulusError(f"core read at cycle {cycle} too soon after a command")
        self.hold_until = max(self.hold_until, cycle + CROSSING_LATE)
        self.last_core_read = cycle
        for carrier in self.core.carriers:
            carrier.controller.check_read(cycle)

        if hop == 0:
            if reg.MSE0 <= address < reg.MSE0 + 4:
                monitor = self.core.monitor(address - reg.MSE0)
                if monitor.rough:
                    return self.rough_figure(monitor, cycle)
                return monitor.figure, 0xFFFF
            return self.status()

        equalizer = self.core.slices[hop - 1]
        if equalizer.rough and address in (reg.TAP_I, reg.TAP_Q):
            raise StimulusError(f"tap read at cycle {cycle} of a slice whose samples are rough")
        if address == reg.SNAP:
            if equalizer.snap_shown is not None:
                return equalizer.snap_shown, 0xFFFF
            return equalizer.armed_slot, 0xFFFF
        if address == reg.SNAP_INFO:
            return equalizer.snap_info(), 0xFFFF
        if address == reg.EPOCHS:
            if equalizer.swaps:
                return 0, 0
            return equalizer.epochs_completed & 0xFFFF, 0xFFFF
        if address == reg.TAP_STATUS:
            if equalizer.tap_ready_cleared:
                return 0x8000, 0xFFFF
            mask = 0xFFFF if equalizer.tap_known else 0x8000
            return 0x8000 | int(equalizer.tap_ready), mask
        if not (equalizer.tap_known and equalizer.tap_ready):
            return 0, 0
        part = 0 if address == reg.TAP_I else 1
        return equalizer.tap_value[part] & 0xFFFF, equalizer.tap_mask(part)

    def rough_figure(self, monitor, cycle):
        if monitor.rough_updates is None or monitor.rough_leak != self.registers.leak:
            raise StimulusError(f"MSE read at cycle {cycle} of a rough figure before its restart")
        if monitor.lowest_average(monitor.rough_leak, ROUGH_EXTRA_UPDATES) < 1 << 26:
            raise StimulusError(f"MSE read at cycle {cycle}: too many updates since the restart "
                                "to fix bit 15 of the figure")
        return 0x8000, 0x8000

    # ------------------------------------------------------------------------
    # Switch counts
    # ------------------------------------------------------------------------

    def count_read(self, line):
        """The counts change at core edges that the model places only roughly, so a
        read is resolved once every swap is known. It needs no pause, and
        returns at most two values: one with a compare under the mask, two as
        the alternatives of OP_READ_EITHER."""
        cycle = line.cycle
        if cycle - self.core.release_cycle < FRESH_AFTER_RELEASE:
            raise StimulusError(f"SWITCHES read at cycle {cycle} too soon after release")
        self.last_core_read = cycle
        for carrier in self.core.carriers:
            carrier.controller.check_read(cycle)

        word2 = frame_start_edge(cycle) + 2
        word2_ps = ring_edge_ps(word2)
        first = core_edge_after(word2_ps - READ_AGE_PS)
        last = core_edge_after(word2_ps) - 1
        if self.stopped(cycle):
            last = cycle
        unrefreshed = bool(self.ring_resets) and word2 < (release_edge(self.ring_release)
                                                          + REFRESH_RING_EDGES)
        self.count_reads.append((line, self.core, first, last, unrefreshed))
        self.expected.reads.append(line)

    def resolve_count_reads(self):
        for line, core, first, last, unrefreshed in self.count_reads:
            try:
                values = read_outcomes(core.swap_cycles(), core.count_clears, first, last)
            except CountError as error:
                raise StimulusError(f"SWITCHES read at cycle {line.cycle}: {error}") from None
            if unrefreshed:
                values.add(0)
            mask = line.mask
            values = sorted({value & mask for value in values})
            if len(values) == 1:
                line.data = values[0]
            elif len(values) == 2 and mask == 0xFFFF:
                line.op = OP_READ_EITHER
                line.data, line.mask = values
            else:
                raise StimulusError(f"SWITCHES read at cycle {line.cycle} may return "
                                    + ", ".join(f"{value:04x}" for value in values))
        self.count_reads = []

    def clear_meets_ring_reset(self, cycle):
        """A CLEAR of the counts whose frame meets the ring reset asserted at cycle."""
        _, word3_ps, event, value = self.last_clear
        if value != 2:
            raise StimulusError("only a CLEAR of the counts alone may meet a ring reset")
        after = cycle * CORE_PERIOD_PS - CORE_PERIOD_PS // 2 - word3_ps
        if abs(after) < RESET_GUARD_PS:
            raise StimulusError(f"ring reset at cycle {cycle} on the edge of word 3 of a CLEAR")
        if event is None:
            return
        if after < 0:
            self.core.count_clears.remove(event)
        elif after <= RESET_RACE_CYCLES * CORE_PERIOD_PS:
            event.maybe = True

    def status(self):
        value = 0x8000 | self.core.overrun_bits() << 10
        mask = 0xFFFF & ~(self.core.open_overrun_bits() << 10)
        for c, carrier in enumerate(self.core.carriers):
            controller = carrier.controller
            states = controller.states[-(self.params.apply_symbols + 1):]
            bits = controller.status_bits()[:4]
            for position, bit in enumerate(bits):
                value |= int(bit) << (2 * position + c)
                recent = {s[position] for s in states}
                if len(recent) > 1 or (position == 2 and not states):
                    mask &= ~(1 << (2 * position + c))
            value |= int(controller.dropped) << (8 + c)
        return value, mask

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def core_reset_assert(self, line):
        if self.stopped(line.cycle) and not self.stop.core_reset:
            self.stopped_core_assert(line)
            return
        if self.core is None:
            raise StimulusError("core reset asserted twice")
        cycle = line.cycle
        for c in (0, 1):
            late = [s for s in self.expected.symbols[c] if s[0] == self.segment
                    and s[3] + DRAIN > cycle]
            if len(late) > IN_FLIGHT_MAX:
                raise StimulusError(f"{len(late)} symbols in flight at the core reset")
        if cycle - self.last_command < CROSSING_LATE:
            raise StimulusError(f"command at cycle {self.last_command} meets the core reset")
        if cycle - self.last_core_read < CORE_READ_TIME:
            raise StimulusError(f"core read at cycle {self.last_core_read} meets the core reset")
        if self.stop is not None and not self.stop.core_reset:
            raise StimulusError(f"core reset at cycle {cycle} with core_clk stopped")
        self.core = None
        self.core_assert = cycle
        self.segment += 1
        self.hold_until = 0
        self.clear_slice_toggles()

        # The core that leaves reset copies the whole configuration.
        self.registers.take_copy()
        self.copy_cycle = None

    def core_reset_release(self, line):
        if self.stopped(line.cycle):
            self.stopped_core_release(line)
            return
        if self.core is not None:
            raise StimulusError("core reset released without assertion")
        if self.dropped_sample is not None and line.cycle - self.dropped_sample < RESET_EDGE:
            raise StimulusError(f"sample at cycle {self.dropped_sample} on a core reset edge")
        if (self.discarded_command is not None
                and line.cycle - self.discarded_command < CROSSING_LATE):
            raise StimulusError(f"command at cycle {self.discarded_command} meets the release")
        self.core = Core(self.registers, self.params, line.cycle)
        self.cores.append(self.core)
        self.core_assert = None
        self.discarded_command = None
        self.dropped_sample = None

    def ring_reset_assert(self, line):
        if self.stopped(line.cycle):
            self.stopped_ring_assert(line)
            return
        if line.cycle - self.last_frame < FRAME_SPACING:
            if self.last_clear is not None and self.last_clear[0] == self.last_frame:
                self.clear_meets_ring_reset(line.cycle)
            elif not self.last_frame_inert:
                raise StimulusError(f"ring frame at cycle {self.last_frame} meets the ring reset")
        if self.stop is not None or self.registers.stopped is not None:
            raise StimulusError(f"ring reset at cycle {line.cycle} around a stopped core_clk")
        self.ring_assert = line.cycle
        self.view_before = self.registers.core_view()

        # An armed snapshot is disarmed through the core's copy of SNAP, which
        # changes only after the release, so no update may fall in between.
        self.disarm_at_release = False
        if self.core is not None and any(unit.armed_slot for unit in self.core.slices):
            self.require_pause(line.cycle, "ring reset with a snapshot armed")
            self.hold_until = 1 << 40
            self.disarm_at_release = True
        self.registers.hold()
        self.registers.reset()
        self.clear_toggles()
        if self.registers.deferred:
            raise StimulusError("ring reset with a timed write pending")

        if self.core is not None:
            for unit in self.core.slices:
                unit.ring_reset()

    def ring_reset_release(self, line):
        if self.stopped(line.cycle):
            self.stopped_ring_release(line)
            return
        self.ring_resets.append((self.ring_assert, line.cycle))
        self.ring_assert = None
        self.ring_release = line.cycle
        if self.disarm_at_release:
            self.hold_until = line.cycle + PAUSE_AFTER_WRITE
            for unit in self.core.slices:
                unit.arm(0)
        self.disarm_at_release = False

        # The core takes the reset values a few ring cycles after the release.
        view = self.registers.core_view()
        if view != self.view_before:
            delays = [reg.DESKEW0 + b for b in range(4)]
            before, after = dict(self.view_before[0]), dict(view[0])
            if any(before[address] != after[address] for address in delays):
                raise StimulusError("ring reset changes a delay")
            self.require_pause(line.cycle, "configuration change at a ring release")
        self.registers.release()

    # ------------------------------------------------------------------------
    # Test mode and reset pulses
    # ------------------------------------------------------------------------

    def set_test_mode(self, line):
        if self.core is None or self.ring_assert is not None:
            raise StimulusError("test mode changed during a reset")
        self.test_mode = bool(line.data & 1)

    def short_core_reset(self, line):
        """Core reset pulse shorter than a few cycles in the functional mode. The
        port asserts the reset at once and the synchronizer releases it from the
        first edge after the pulse."""
        if self.test_mode:
            raise StimulusError("short core reset in test mode")
        self.core_reset_assert(Control(line.cycle, OP_CORE_ASSERT))
        release = short_release(line.cycle, line.data, line.mask)
        self.core_reset_release(Control(release, OP_CORE_RELEASE))

    def core_reset_pulse(self, line):
        """Core reset shorter than a cycle, which only test mode passes to the
        flip-flops. It acts after every symbol sent so far."""
        if not self.test_mode:
            raise StimulusError("core reset pulse outside test mode")
        for carrier in self.core.carriers:
            if carrier.ready_cycle() is not None:
                raise StimulusError(f"carrier {carrier.index} has a symbol queued at the "
                                    f"reset pulse of cycle {line.cycle}")
        last = self.last_send()
        if last is None or not line.cycle - PULSE_AFTER_SEND <= last < line.cycle:
            raise StimulusError(f"reset pulse at cycle {line.cycle} is not just after the "
                                "last symbol")
        self.core_reset_assert(line)
        release = Control(line.cycle + PULSE_LATE, OP_CORE_RELEASE)
        self.core_reset_release(release)
        self.pulse_clear = line.cycle + PULSE_CLEAR
