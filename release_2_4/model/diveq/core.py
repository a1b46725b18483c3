# ============================================================================
# core.py : core domain, carriers and their slices
# ============================================================================

from .arith import pack_complex, to_signed
from .controller import CROSSFADE_END, SwitchController
from .decision import MseMonitor, StimulusError, combine, nearest_point
from .eqslice import EqualizerSlice
from .feeder import Feeder
from .params import EVALUATION_EDGE, FILTER_DEPTH

# feeder to controller, estimate
EVALUATION_LATENCY = 33

# Cycles from the west port stamp of the sample that completes a pair to the
# slice's input register: 8 to the feeder's sample valid and 1 more.
SLICE_INPUT = 9

# The core logic leaves reset at edge r + 3 after a release stamped r, and
# the slices start their rounds every STEPS edges from there. A pair starts
# its round at the first of these edges that comes at least ROUND_SETUP
# edges after the input register takes it. This places the state register
# edge of every evaluation within the 42 cycles of Specification, section
# 12.5, at the cycle that simulation of the RTL shows.
ROUND_ORIGIN = 3
ROUND_SETUP = 2

# A delay that waits for a swap reaches the feeder after the state register
# edge of the evaluation that swaps the roles. The model applies it before the
# first symbol with the swapped roles, which the feeder must read later than
# this many cycles after that edge.
SWAP_CLEAR = 12


def state_edge(completed, release_cycle, steps):
    """Cycle of the state register edge of the evaluation of a symbol whose pair
    was completed by the sample stamped completed."""
    setup = completed + SLICE_INPUT + ROUND_SETUP
    round_start = setup + (release_cycle + ROUND_ORIGIN - setup) % steps
    return round_start + FILTER_DEPTH + EVALUATION_EDGE


def sample_value(word):
    return to_signed(word >> 10, 10), to_signed(word, 10)


class Carrier:
    def __init__(self, index, slices, registers, params, release_cycle):
        self.index = index
        self.slices = slices
        self.registers = registers
        self.branches = (2 * index, 2 * index + 1)
        delays = [registers.delay(b) for b in self.branches]
        self.feeder = Feeder(delays, params, release_cycle)
        self.monitors = (MseMonitor(), MseMonitor())
        self.controller = SwitchController(registers.active_init(index), params, index)
        self.symbol = 0
        self.outputs = []
        self.trace = []
        self.delay_log = []
        self.timed_limit = [None, None]
        self.release_cycle = release_cycle
        self.params = params

        # A standby delay aimed at a start: (antenna, value, earliest cycle at
        # which the feeder may apply it), and the state register edge of the
        # evaluation that started the last crossfade
        self.aimed = None
        self.start_edge = None
        self.aim_margins = []
        self.swap_edge = None
        self.swap_clear = None

    # ------------------------------------------------------------------------
    # Delay changes
    # ------------------------------------------------------------------------

    def set_delay(self, antenna, delay, settle=None):
        if not self.feeder.started:
            self.feeder.load_delay(antenna, delay, settle)
            self.delay_log.append(("loaded", antenna, delay, self.symbol))
            return
        self.feeder.pending_delays[antenna] = delay
        self.apply_pending_delays()

    def apply_pending_delays(self, waited=False):
        controller = self.controller
        for antenna in (0, 1):
            delay = self.feeder.pending_delays[antenna]
            if delay is None or antenna == controller.next_active or controller.running:
                continue
            self.feeder.pending_delays[antenna] = None
            if delay != self.feeder.delays[antenna]:
                self.feeder.change_delay(antenna, delay)
                self.monitors[antenna].restart()
                self.delay_log.append(("applied", antenna, delay, self.symbol))
                if waited and self.swap_edge is not None:
                    self.swap_clear = self.swap_edge + SWAP_CLEAR

    def aim_delay(self, antenna, delay, earliest):
        """A standby delay that the core applies from the earliest cycle on, written
        with a forced request pending. It must come at or after the condition
        register edge of the evaluation that starts the crossfade, which makes
        the feeder hold it to the crossfade's end. After the swap the branch is
        active, so the delay then waits for its next turn as the standby."""
        self.aimed = (antenna, delay, earliest)
        if self.controller.running and self.start_edge is not None:
            self.settle_aim(self.start_edge, started=True)

    def settle_aim(self, edge, started):
        antenna, delay, earliest = self.aimed
        condition = edge - 1
        if started:
            if earliest < condition:
                raise StimulusError(f"delay aimed at the start of carrier {self.index} may reach "
                                    f"the feeder at cycle {earliest}, before the condition "
                                    f"register edge {condition}")
            self.aimed = None
            self.feeder.pending_delays[antenna] = delay
            self.aim_margins.append(earliest - condition)
            self.delay_log.append(("held", antenna, delay, self.symbol))
        elif earliest <= edge:
            raise StimulusError(f"delay aimed at carrier {self.index} may reach the feeder at "
                                f"an evaluation that starts nothing (edge {edge})")

    def state_edge(self):
        """Cycle of the state register edge of the evaluation of the symbol just
        sent."""
        return state_edge(self.feeder.completed, self.release_cycle, self.params.steps)

    # ------------------------------------------------------------------------
    # One symbol
    # ------------------------------------------------------------------------

    def ready_cycle(self):
        self.apply_pending_delays(waited=True)
        return self.feeder.ready_cycle()

    def step(self, cycle):
        t = self.symbol
        if self.swap_clear is not None:
            if cycle <= self.swap_clear:
                raise StimulusError(f"symbol {t} of carrier {self.index} at cycle {cycle} meets "
                                    "a delay that waited for the swap")
            self.swap_clear = None
        pairs = self.feeder.take(cycle)
        active, k, held = self.controller.begin(t)
        standby = active ^ 1
        q = self.registers.qam(self.index)

        outputs = []
        for antenna in (0, 1):
            branch = self.branches[antenna]
            early, late = pairs[antenna]
            outputs.append(self.slices[antenna].filter(
                early, late, self.registers.epoch_length(branch), self.registers.step(branch)))
            limit = self.timed_limit[antenna]
            if limit is not None:
                if not self.slices[antenna].epoch_started or cycle > limit:
                    raise StimulusError(f"symbol {t} at cycle {cycle} misses the busy window "
                                        f"of a timed write to slice {branch}")
                self.registers.take_deferred(branch)
                self.timed_limit[antenna] = None

        combined = combine(outputs[active], outputs[standby], k)
        decision = nearest_point(combined, q)

        for antenna in (0, 1):
            self.slices[antenna].train(decision, held[antenna])

        leak = self.registers.leak
        for antenna in (0, 1):
            if held[antenna]:
                reference = nearest_point(outputs[antenna], q)
            else:
                reference = decision
            self.monitors[antenna].update(outputs[antenna], reference, q, leak)

        figures = (self.monitors[0].figure, self.monitors[1].figure)
        waiting = self.controller.start_symbol is None
        swaps = len(self.controller.swap_cycles)
        self.controller.evaluate(t, figures[active], figures[standby], self.registers,
                                 cycle + EVALUATION_LATENCY, self.monitors[active].fast_figure,
                                 self.monitors[standby].fast_figure, self.monitors[standby].rough)
        started = waiting and self.controller.start_symbol is not None
        if len(self.controller.swap_cycles) > swaps:
            self.swap_edge = self.state_edge()
        if started:
            self.start_edge = self.state_edge()
        if self.aimed is not None:
            self.settle_aim(self.state_edge(), started)

        flags = 1 if k == CROSSFADE_END else 0
        self.outputs.append((flags, pack_complex(combined, 16), cycle, self.feeder.completed,
                             held))
        self.trace.append((figures, active, k, held))
        self.symbol += 1


class Core:
    def __init__(self, registers, params, release_cycle):
        self.release_cycle = release_cycle
        self.dropped_samples = []
        self.count_clears = []
        self.slices = [EqualizerSlice(params) for _ in range(4)]
        self.carriers = [
            Carrier(c, self.slices[2 * c:2 * c + 2], registers, params, release_cycle)
            for c in (0, 1)]

    def write_sample(self, branch, word, cycle):
        self.carriers[branch >> 1].feeder.write(branch & 1, sample_value(word), cycle)

    def monitor(self, branch):
        return self.carriers[branch >> 1].monitors[branch & 1]

    def overrun_bits(self):
        bits = 0
        for branch in range(4):
            if self.carriers[branch >> 1].feeder.overrun[branch & 1]:
                bits |= 1 << branch
        return bits

    def open_overrun_bits(self):
        bits = 0
        for branch in range(4):
            if self.carriers[branch >> 1].feeder.overrun_open[branch & 1]:
                bits |= 1 << branch
        return bits

    def swap_cycles(self):
        return [carrier.controller.swap_cycles for carrier in self.carriers]

    def clear_flags(self):
        for carrier in self.carriers:
            carrier.controller.dropped = False
            carrier.feeder.overrun = [False, False]
