# ============================================================================
# eqslice.py : equalizer slice with LMS, tap banks and snapshots
# ============================================================================

from .arith import round_shift, saturate
from .params import CENTRE_TAP, SLOTS, TAPS, UNITY_TAP


def default_set():
    taps = [(0, 0)] * TAPS
    taps[CENTRE_TAP] = (UNITY_TAP, 0)
    return taps


class EqualizerSlice:
    def __init__(self, params):
        self.params = params
        self.working = [default_set(), default_set()]
        self.snapshots = [[None] * (SLOTS + 1), [None] * (SLOTS + 1)]
        self.slot_bank = [0] * (SLOTS + 1)
        self.slot_valid = [False] * (SLOTS + 1)
        self.active_bank = 0
        self.armed_slot = 0

        # slot that the ring shows in SNAP with no copy armed, after a SNAP
        # written twice with core_clk stopped
        self.snap_shown = None

        # samples known only roughly, after a delay written in traffic
        self.rough = False

        self.history_i = []
        self.history_q = []
        self.symbol = 0
        self.output = None

        self.epoch_end = -1
        self.epoch_started = False
        self.epoch_step = 0
        self.accumulator_i = [0] * TAPS
        self.accumulator_q = [0] * TAPS
        self.epochs_completed = 0

        # bank work by round
        self.updates = {}
        self.swaps = {}

        self.tap_request = None
        self.tap_value = (0, 0)
        self.tap_ready = False
        self.tap_known = False
        self.tap_ready_cleared = True
        self.tap_choices = []
        self.tap_open = None
        self.swap_rounds = []
        self.replaced_waiting = []

    # ------------------------------------------------------------------------
    # Filter
    # ------------------------------------------------------------------------

    def filter(self, early, late, epoch_length, step):
        j = self.symbol
        self._round_work(j)

        self.epoch_started = j > self.epoch_end
        if self.epoch_started:
            length = max(epoch_length, self.params.swap_symbols)
            self.epoch_end = j + length - 1
            self.epoch_step = step
            self.accumulator_i = [0] * TAPS
            self.accumulator_q = [0] * TAPS

        self.history_i += (early[0], late[0])
        self.history_q += (early[1], late[1])

        taps = self.working[self.active_bank]
        newest = 2 * j + 1
        acc_i = 0
        acc_q = 0
        for i in range(TAPS):
            n = newest - i
            if n < 0:
                break
            h_i, h_q = taps[i]
            x_i = self.history_i[n]
            x_q = self.history_q[n]
            acc_i += h_i * x_i - h_q * x_q
            acc_q += h_i * x_q + h_q * x_i

        self.output = (saturate((acc_i + 32) >> 6, 16), saturate((acc_q + 32) >> 6, 16))
        return self.output

    # ------------------------------------------------------------------------
    # Error, gradient and epoch end
    # ------------------------------------------------------------------------

    def train(self, decision, hold):
        j = self.symbol
        if not hold:
            sign_i = 1 if decision[0] - self.output[0] >= 0 else -1
            sign_q = 1 if decision[1] - self.output[1] >= 0 else -1
            newest = 2 * j + 1
            for i in range(TAPS):
                n = newest - i
                if n < 0:
                    break
                x_i = self.history_i[n]
                x_q = self.history_q[n]
                self.accumulator_i[i] += sign_i * x_i + sign_q * x_q
                self.accumulator_q[i] += sign_q * x_i - sign_i * x_q

        if j == self.epoch_end:
            update_round = j + self.params.grad_delay + 1
            self.updates[update_round] = (
                list(self.accumulator_i), list(self.accumulator_q), self.epoch_step)
            self.swaps[j + self.params.swap_symbols] = update_round

        self.symbol += 1
        self.serve_tap()

    # ------------------------------------------------------------------------
    # Update, snapshot copy and bank swap
    # ------------------------------------------------------------------------

    def _round_work(self, j):
        if j in self.swaps:
            del self.swaps[j]
            self.active_bank ^= 1
            self.swap_rounds.append(j)

        work = self.updates.pop(j, None)
        if work is None:
            return
        accumulator_i, accumulator_q, step = work
        old = self.working[self.active_bank]
        new = []
        for i in range(TAPS):
            delta_i = round_shift(accumulator_i[i], step)
            delta_q = round_shift(accumulator_q[i], step)
            new.append((saturate(old[i][0] + delta_i, 12), saturate(old[i][1] + delta_q, 12)))

        idle = self.active_bank ^ 1
        self.working[idle] = new
        if self.armed_slot:
            self.snapshots[idle][self.armed_slot] = list(new)
            self.slot_bank[self.armed_slot] = idle
            self.slot_valid[self.armed_slot] = True
            self.armed_slot = 0
        self.epochs_completed += 1

    def swap_pending(self):
        """True while an update has been written and its bank swap is still due."""
        return any(update_round < self.symbol for update_round in self.swaps.values())

    # ------------------------------------------------------------------------
    # Snapshot arming and tap readback
    # ------------------------------------------------------------------------

    def arm(self, slot):
        self.armed_slot = slot

    def ring_reset(self):
        """The ring forgets its waiting requests: SNAP reads 0 and TAP_STATUS.ready
        0 until a later request. A waiting tap request may still be served, but
        no result is known."""
        self.snap_shown = 0
        self.tap_known = False
        self.tap_ready_cleared = True

    def request_tap(self, slot, tap, served_by=None):
        """A request replaces any earlier one, served or still waiting. A working-set
        request may be served up to cycle served_by, so a bank swap before then
        leaves its value open between the sets in use."""
        if self.tap_request is not None:
            self.replaced_waiting.append((self.tap_request, (slot, tap)))
        self.tap_request = (slot, tap)
        self.tap_ready = False
        self.tap_known = True
        self.tap_ready_cleared = False
        self.tap_open = (tap, served_by) if slot == 0 and served_by is not None else None
        self.serve_tap()

    def serve_tap(self):
        if self.tap_request is None:
            return
        slot, tap = self.tap_request
        if slot == 0:
            value = self.working[self.active_bank][tap]
        elif not self.slot_valid[slot]:
            value = (0, 0)
        elif self.slot_bank[slot] != self.active_bank:
            value = self.snapshots[self.slot_bank[slot]][slot][tap]
        else:
            return
        self.tap_value = value
        self.tap_choices = [value]
        self.tap_ready = True
        self.tap_request = None

    def round_sent(self, cycle):
        """Adds the set in use after a symbol sent at cycle while a working-set request
        may still be waiting for its round."""
        if self.tap_open is None:
            return
        tap, served_by = self.tap_open
        if cycle >= served_by:
            self.tap_open = None
            return
        value = self.working[self.active_bank][tap]
        if value not in self.tap_choices:
            self.tap_choices.append(value)

    def tap_mask(self, part):
        """Bits of TAP_I (part 0) or TAP_Q (part 1) that every possible set agrees on."""
        mask = 0xFFFF
        for value in self.tap_choices:
            mask &= ~(value[part] ^ self.tap_value[part]) & 0xFFFF
        return mask

    def snap_info(self):
        banks = 0
        valid = 0
        for slot in range(1, SLOTS + 1):
            if self.slot_valid[slot]:
                valid |= 1 << (slot - 1)
                banks |= self.slot_bank[slot] << (slot - 1)
        return (valid << 8) | banks
