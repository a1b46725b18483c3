# ============================================================================
# registers.py : ring register maps, write rules and reset values
# ============================================================================

from .feeder import MAX_DELAY
from .params import Parameters

# top node, position 0
ID = 0x00
CTRL = 0x01
QAM = 0x02
DESKEW0 = 0x04
FADE_THR = 0x08
CONV_THR = 0x09
HYST = 0x0A
HOLDOFF = 0x0B
LEAK = 0x0C
FORCE = 0x0D
SLIP = 0x0E
CLEAR = 0x0F
MSE0 = 0x10
STATUS = 0x14
SWITCHES = 0x15

# slice node, position b + 1
SLICE_ID = 0x00
STEP = 0x01
EPOCH = 0x02
SNAP = 0x03
TAP_SEL = 0x04
TAP_I = 0x05
TAP_Q = 0x06
TAP_STATUS = 0x07
SNAP_INFO = 0x08
EPOCHS = 0x09

TOP_ID_VALUE = 0xD204
SLICE_ID_VALUE = 0xE203
SHORTEST_EPOCH = Parameters().swap_symbols

TOP_RESET = {
    CTRL: 0x0000, QAM: 0x0055, DESKEW0: 0, DESKEW0 + 1: 0, DESKEW0 + 2: 0, DESKEW0 + 3: 0,
    FADE_THR: 0x0200, CONV_THR: 0x0080, HYST: 0x0040, HOLDOFF: 0x0010, LEAK: 0x0006,
}
SLICE_RESET = {STEP: 0x000C, EPOCH: 0x0100, TAP_SEL: 0x0000}

# CTRL bits of revertive switching (2 and 3) and lockout (4 and 5)
CTRL_SWITCHING = 0x003C

TOP_COMMANDS = (FORCE, SLIP, CLEAR)
TOP_CORE_VALUES = (MSE0, MSE0 + 1, MSE0 + 2, MSE0 + 3, STATUS, SWITCHES)
SLICE_CORE_VALUES = (SNAP, TAP_I, TAP_Q, TAP_STATUS, SNAP_INFO, EPOCHS)

# writes timed against the streams
TOP_DATA_PATH = (QAM, DESKEW0, DESKEW0 + 1, DESKEW0 + 2, DESKEW0 + 3, FADE_THR, CONV_THR,
                 HYST, HOLDOFF, LEAK, FORCE, SLIP)
SLICE_DATA_PATH = (STEP, EPOCH, SNAP)


def qam_field(value):
    return 5 if value > 5 else max(value, 1)


def top_write_value(address, data):
    data &= 0xFFFF
    if address == CTRL:
        return data & 0x003F
    if address == QAM:
        return qam_field(data & 7) | (qam_field((data >> 4) & 7) << 4)
    if DESKEW0 <= address < DESKEW0 + 4:
        return min(data & 0x1FF, MAX_DELAY)
    if address in (FADE_THR, CONV_THR, HYST):
        return data
    if address == HOLDOFF:
        return min(data & 0xFF, 254)
    if address == LEAK:
        return min(data & 0xF, 11)
    if address in (FORCE, SLIP):
        return data & 0x0003
    if address == CLEAR:
        return data & 0x0003
    return None


def slice_write_value(address, data, shortest_epoch=SHORTEST_EPOCH):
    data &= 0xFFFF
    if address == STEP:
        return min(data & 0x1F, 23)
    if address == EPOCH:
        return max(data & 0xFFF, shortest_epoch)
    if address == SNAP:
        slot = data & 0xF
        return slot if slot <= 8 else 0
    if address == TAP_SEL:
        return data & 0x1F0F
    return None


class RingRegisters:
    """Configuration held in the ring domain, top node and four slice nodes."""

    def __init__(self, shortest_epoch=SHORTEST_EPOCH):
        self.shortest_epoch = shortest_epoch
        self.held = None
        self.stopped = None
        self.deferred = {}
        self.reset()

    def reset(self):
        self.top = dict(TOP_RESET)
        self.slices = [dict(SLICE_RESET) for _ in range(4)]

    def hold(self):
        """The core keeps its copy of the configuration while the ring is in reset."""
        self.held = (dict(self.top), [dict(values) for values in self.slices])

    def release(self):
        self.held = None

    def stop(self):
        """With core_clk stopped the core keeps the copy of the top's registers that
        it had, until the copy that follows the restart. A copy still waiting
        from an earlier stop stays the one held."""
        if self.stopped is None:
            self.stopped = dict(self.top)

    def take_copy(self):
        self.stopped = None

    def view(self, top):
        """Registers that show the given values of the top node to the core."""
        view = RingRegisters(self.shortest_epoch)
        view.top = dict(top)
        view.slices = self.slices
        return view

    def defer(self, branch, address, value):
        """The slice keeps an old value until its next epoch start."""
        self.deferred[(branch, address)] = value

    def take_deferred(self, branch):
        for address in (STEP, EPOCH):
            self.deferred.pop((branch, address), None)

    def write(self, hop, address, data):
        """Stores a write and returns the value taken, or None if it is ignored."""
        if hop == 0:
            value = top_write_value(address, data)
            if value is not None and address not in TOP_COMMANDS:
                self.top[address] = value
            return value
        value = slice_write_value(address, data, self.shortest_epoch)
        if value is not None and address != SNAP:
            self.slices[hop - 1][address] = value
        return value

    def config_read(self, hop, address):
        if hop == 0:
            if address == ID:
                return TOP_ID_VALUE
            return self.top.get(address, 0)
        if address == SLICE_ID:
            return SLICE_ID_VALUE
        return self.slices[hop - 1].get(address, 0)

    # ------------------------------------------------------------------------
    # Views used by the core
    # ------------------------------------------------------------------------

    @property
    def core_top(self):
        if self.held:
            return self.held[0]
        return self.stopped if self.stopped is not None else self.top

    @property
    def core_slices(self):
        return self.held[1] if self.held else self.slices

    def qam(self, carrier):
        return (self.core_top[QAM] >> (4 * carrier)) & 7

    def delay(self, branch):
        return self.core_top[DESKEW0 + branch]

    def active_init(self, carrier):
        return (self.core_top[CTRL] >> carrier) & 1

    def preferred(self, carrier):
        return (self.core_top[CTRL] >> carrier) & 1

    def revertive(self, carrier):
        return bool(self.core_top[CTRL] >> (2 + carrier) & 1)

    def lockout(self, carrier):
        return bool(self.core_top[CTRL] >> (4 + carrier) & 1)

    @property
    def fade_threshold(self):
        return self.core_top[FADE_THR]

    @property
    def converged_threshold(self):
        return self.core_top[CONV_THR]

    @property
    def hysteresis(self):
        return self.core_top[HYST]

    @property
    def holdoff(self):
        return self.core_top[HOLDOFF]

    @property
    def leak(self):
        return self.core_top[LEAK]

    def step(self, branch):
        return self.deferred.get((branch, STEP), self.core_slices[branch][STEP])

    def epoch_length(self, branch):
        return self.deferred.get((branch, EPOCH), self.core_slices[branch][EPOCH])

    def core_view(self):
        """Configuration as the core sees it, for checks across a ring reset. Of
        CTRL only the switching bits act before a core reset."""
        top = tuple(sorted((a, v & CTRL_SWITCHING if a == CTRL else v)
                           for a, v in self.top.items()))
        return (top,
                tuple(tuple(sorted((a, v) for a, v in s.items() if a != TAP_SEL))
                      for s in self.slices))
