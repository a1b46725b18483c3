# ============================================================================
# core.py : core domain, carriers and their slices
# ============================================================================

from .arith import pack_complex, to_signed
from .controller import CROSSFADE_END, SwitchController
from .decision import MseMonitor, StimulusError, combine, nearest_point
from .eqslice import EqualizerSlice
from .feeder import Feeder

# feeder to controller, estimate
EVALUATION_LATENCY = 33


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

    def apply_pending_delays(self):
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

    # ------------------------------------------------------------------------
    # One symbol
    # ------------------------------------------------------------------------

    def ready_cycle(self):
        self.apply_pending_delays()
        return self.feeder.ready_cycle()

    def step(self, cycle):
        t = self.symbol
        pairs = self.feeder.take(cycle)
        active, k, fade = self.controller.begin(t)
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

        held = self.controller.held
        for antenna in (0, 1):
            self.slices[antenna].train(decision, antenna == held)

        leak = self.registers.leak
        for antenna in (0, 1):
            if antenna == held:
                reference = nearest_point(outputs[antenna], q)
            else:
                reference = decision
            self.monitors[antenna].update(outputs[antenna], reference, q, leak)

        figures = (self.monitors[0].figure, self.monitors[1].figure)
        self.controller.evaluate(t, figures[active], figures[standby], self.registers,
                                 cycle + EVALUATION_LATENCY, self.monitors[active].fast_figure)

        flags = 1 if k == CROSSFADE_END else 0
        self.outputs.append((flags, pack_complex(combined, 16), cycle, self.feeder.completed))
        self.trace.append((figures, active, k, fade))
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
