# ============================================================================
# controller.py : per-carrier switch controller
# ============================================================================

from .decision import AmbiguityError
from .params import CROSSFADE_STEPS

CROSSFADE_END = CROSSFADE_STEPS
TIMEOUT_GUARD = 1000


class SwitchController:
    def __init__(self, active, params, carrier=0):
        self.params = params
        self.carrier = carrier
        self.active = active
        self.k = 0
        self.start_symbol = None
        # A branch is held, and measured against its own nearest point, while
        # the other branch has a weight in the blend and either of its
        # averages exceeded FADE_THR at the evaluation that the symbol takes.
        # The fade state itself follows the slow average of the active alone.
        self.high_by_symbol = {}
        self.held = (False, False)
        self.last_swap = 0
        self.request = None
        self.dropped = False
        self.switches = 0
        self.swap_cycles = []
        self.decided_fade = False
        self.blocked = []
        self.locked = []
        self.fast_refused = []
        self.events = []
        self.states = []
        self.window = None

    # ------------------------------------------------------------------------
    # State for the next symbol
    # ------------------------------------------------------------------------

    @property
    def next_active(self):
        return self.active ^ 1 if self.k == CROSSFADE_END else self.active

    @property
    def running(self):
        """Crossfade in progress or decided, seen between two symbols."""
        return 0 < self.k < CROSSFADE_END or self.start_symbol is not None

    def begin(self, t):
        if self.k == CROSSFADE_END:
            self.active ^= 1
            self.k = 0
            self.switches += 1
            self.last_swap = t
            self.events.append(("swap", t))
        elif self.k:
            self.k += 1
        elif self.start_symbol == t:
            self.k = 1
            self.start_symbol = None
        high = self.high_by_symbol.pop(t, (False, False))
        standby = self.active ^ 1
        weights = {self.active: CROSSFADE_END - self.k, standby: self.k}
        held = [False, False]
        for antenna in (0, 1):
            other = antenna ^ 1
            if weights[other] == 0:
                continue
            if high[other] is None:
                raise AmbiguityError(f"hold of branch {antenna} at symbol {t} depends on the "
                                     "rough figure of the other branch")
            held[antenna] = high[other]
        self.held = tuple(held)
        return self.active, self.k, self.held

    # ------------------------------------------------------------------------
    # Evaluation after symbol t
    # ------------------------------------------------------------------------

    @staticmethod
    def converged(figure_standby, fast_standby, config):
        """Every start needs the standby's slow figure below CONV_THR and its fast
        figure not above FADE_THR, so a standby lost while its slow average
        still reads converged is refused once its fast average has risen."""
        return (figure_standby < config.converged_threshold
                and fast_standby <= config.fade_threshold)

    def evaluate(self, t, figure_active, figure_standby, config, cycle, fast_active=0,
                 fast_standby=0, rough_standby=False):
        if self.window is not None:
            self.check_window(t, figure_active, figure_standby, cycle, fast_active, fast_standby)
        fade = figure_active > config.fade_threshold
        high_active = fade or fast_active > config.fade_threshold
        high_standby = (figure_standby > config.fade_threshold
                        or fast_standby > config.fade_threshold)
        if rough_standby:
            high_standby = None
        converged = self.converged(figure_standby, fast_standby, config)
        margin = figure_standby + config.hysteresis < figure_active
        holdoff = t - self.last_swap + 1 >= 16 * config.holdoff
        busy = self.k != 0 or self.start_symbol is not None

        self.expire(cycle, starting=converged and not busy)
        forced = self.request is not None and converged
        if (self.request is not None and not busy and not converged
                and figure_standby < config.converged_threshold):
            self.fast_refused.append(t)
        faded = fade and converged and margin and holdoff
        if fade and converged and margin and not holdoff:
            self.blocked.append(t)

        # Lockout holds back the automatic starts, never a forced one. The
        # revertive start needs the preferred branch, then standby, converged.
        lockout = config.lockout(self.carrier)
        if faded and lockout and not busy:
            self.locked.append(t)
        faded = faded and not lockout
        reverting = (config.revertive(self.carrier) and not lockout and holdoff and converged
                     and self.active != config.preferred(self.carrier))

        if not busy and (forced or faded or reverting):
            kind = "forced" if forced else "fade" if faded else "revert"
            self.start_symbol = t + self.params.apply_symbols
            self.events.append(("start", self.start_symbol, kind, cycle))
            self.request = None

        # The count rises at the evaluation that swaps the roles, the one after
        # symbol n + 64 of a crossfade started after symbol n. Its k is that
        # many symbols short of 64.
        if self.k == CROSSFADE_END - (self.params.apply_symbols - 1):
            self.swap_cycles.append(cycle)

        high = [None, None]
        high[self.active] = high_active
        high[self.active ^ 1] = high_standby
        self.high_by_symbol[t + self.params.apply_symbols] = tuple(high)
        self.decided_fade = fade
        self.states.append(self.status_bits())

    # ------------------------------------------------------------------------
    # Configuration written with the clock stopped in traffic
    # ------------------------------------------------------------------------

    def watch(self, first, last, old, new, forced):
        """Evaluations estimated from the first to the last cycle may take the old
        copy without the forced request of the stop, the new copy without it, or
        the new copy with it, so these must decide alike."""
        self.window = (first, last, old, new, self.request is not None, forced)

    def decision(self, t, figure_active, figure_standby, config, pending, fast_active,
                 fast_standby):
        fade = figure_active > config.fade_threshold
        high = (fade or fast_active > config.fade_threshold,
                figure_standby > config.fade_threshold or fast_standby > config.fade_threshold)
        converged = self.converged(figure_standby, fast_standby, config)
        margin = figure_standby + config.hysteresis < figure_active
        holdoff = t - self.last_swap + 1 >= 16 * config.holdoff
        lockout = config.lockout(self.carrier)
        busy = self.k != 0 or self.start_symbol is not None
        starts = not busy and (
            (pending and converged)
            or (fade and converged and margin and holdoff and not lockout)
            or (config.revertive(self.carrier) and not lockout and holdoff and converged
                and self.active != config.preferred(self.carrier)))
        return fade, high, starts

    def check_window(self, t, figure_active, figure_standby, cycle, fast_active, fast_standby):
        first, last, old, new, pending, forced = self.window
        if cycle > last:
            self.window = None
            return
        if cycle < first:
            return
        figures = (figure_active, figure_standby)
        fasts = (fast_active, fast_standby)
        decisions = {self.decision(t, *figures, old, pending, *fasts),
                     self.decision(t, *figures, new, pending or forced, *fasts)}
        if forced:
            decisions.add(self.decision(t, *figures, new, pending, *fasts))
        if len(decisions) > 1:
            raise AmbiguityError(f"evaluation after symbol {t} near cycle {cycle} depends on "
                                 "the copy taken after a stopped clock")

    # ------------------------------------------------------------------------
    # Forced requests
    # ------------------------------------------------------------------------

    def force(self, cycle):
        self.expire(cycle, starting=False)
        if self.start_symbol is not None or self.k == CROSSFADE_END:
            raise AmbiguityError("FORCE between a start decision and the crossfade edge")
        if self.k:
            self.dropped = True
            self.events.append(("dropped", cycle, "crossfade"))
        elif self.request is None:
            self.request = cycle
            self.events.append(("request", cycle))

    def expire(self, cycle, starting):
        if self.request is None:
            return
        deadline = self.request + self.params.force_timeout
        if starting and abs(cycle - deadline) < TIMEOUT_GUARD:
            raise AmbiguityError("forced switch could start at FORCE_TIMEOUT")
        if cycle >= deadline:
            self.request = None
            self.dropped = True
            self.events.append(("dropped", deadline, "timeout"))

    def check_read(self, cycle):
        if self.request is not None:
            deadline = self.request + self.params.force_timeout
            if abs(cycle - deadline) < TIMEOUT_GUARD:
                raise AmbiguityError("STATUS read too close to FORCE_TIMEOUT")
        self.expire(cycle, starting=False)

    def status_bits(self):
        return (self.next_active, self.running, self.decided_fade, self.request is not None,
                self.switches)
