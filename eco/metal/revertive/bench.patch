diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -55,6 +55,18 @@
 in its cycle, from which the bench measures how far the clear falls from the
 swap.
 
+Revertive switching and lockout follow release 1.4. ``CTRL`` bit c names
+the preferred branch of carrier c as the core's copy holds it, bit 2 + c
+turns revertive switching on and bit 4 + c sets lockout. A revertive
+crossfade starts at an evaluation at which no crossfade runs, the active
+branch is not the preferred one, the hold-off is over and the preferred
+branch, then standby, is converged. Lockout holds back fade-triggered and
+revertive starts, never a forced one, and leaves a running crossfade alone.
+Where several starts meet, one crossfade starts and takes a pending forced
+request. A ``CTRL`` write that changes what the controllers use now is
+placed in a pause, as a threshold is, because the revertive term reaches
+the controller one core cycle after the core's copy. ``ID`` reads 0xD1E1.
+
 Samples stamped before the fifth core edge after a core reset release are
 dropped. Ring frames are placed on the ring edges as the bench places them
 (7.5 ns and 40 ns, the first ring edge 0.45 ns before core cycle 0), and a
diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -8,6 +8,7 @@
 
 from diveq import registers as reg
 from diveq.arith import round_shift, saturate
+from diveq.controller import SwitchController
 from diveq.counts import CLEAR, SWAP, CountClear, counts_at, read_outcomes
 from diveq.decision import FULL_SCALE, MseMonitor, combine, nearest_level
 from diveq.eqslice import EqualizerSlice, default_set
@@ -218,7 +219,7 @@
     cases = (
         (0, reg.QAM, 0x0070, 0x0051), (0, reg.QAM, 0xFF66, 0x0055),
         (0, reg.DESKEW0, 0x00FF, 254), (0, reg.DESKEW0 + 3, 0x1234, 0x0034),
-        (0, reg.HOLDOFF, 0xFFFF, 254), (0, reg.LEAK, 0x000C, 11), (0, reg.CTRL, 0xFFFF, 3),
+        (0, reg.HOLDOFF, 0xFFFF, 254), (0, reg.LEAK, 0x000C, 11), (0, reg.CTRL, 0xFFFF, 0x3F),
         (0, reg.HYST, 0xFFFF, 0xFFFF), (1, reg.STEP, 0x001F, 23), (1, reg.STEP, 0x0005, 5),
         (2, reg.EPOCH, 0x0003, 9), (2, reg.EPOCH, 0xF123, 0x0123), (3, reg.TAP_SEL, 0xFFFF, 0x1F0F),
     )
@@ -231,7 +232,7 @@
     check("CLEAR takes bits 1 and 0", reg.top_write_value(reg.CLEAR, 0xFFFF) == 0x0003)
     registers = reg.RingRegisters()
     registers.write(0, reg.ID, 0)
-    check("ID is read-only", registers.config_read(0, reg.ID) == 0xD1E0)
+    check("ID is read-only", registers.config_read(0, reg.ID) == 0xD1E1)
     check("unlisted address reads 0", registers.config_read(4, 0x3F) == 0)
     check("SNAP 9 to 15 is 0", reg.slice_write_value(reg.SNAP, 12) == 0)
 
@@ -270,6 +271,48 @@
           == {0x0001})
 
 
+# ============================================================================
+# Revertive switching and lockout
+# ============================================================================
+
+def switch_starts(ctrl, figures, symbols=200, active=0, holdoff=0, request_at=None):
+    """Starts of one carrier's controller over symbols with fixed figures of
+    branches 0 and 1, CONV_THR 0x80, FADE_THR 0x200 and HYST 0x40."""
+    registers = reg.RingRegisters()
+    registers.write(0, reg.CTRL, ctrl)
+    registers.write(0, reg.HOLDOFF, holdoff)
+    controller = SwitchController(active, Parameters())
+    for t in range(symbols):
+        if request_at == t:
+            controller.force(100 * t)
+        now, _, _ = controller.begin(t)
+        controller.evaluate(t, figures[now], figures[now ^ 1], registers, 100 * t)
+    return [(event[1], event[2]) for event in controller.events if event[0] == "start"]
+
+
+def check_revertive():
+    check("no return without revertive switching", switch_starts(0x0000, (20, 20), active=1) == [])
+    check("return to the preferred branch once hold-off is over",
+          switch_starts(0x0004, (20, 20), active=1, holdoff=2) == [(33, "revert")])
+    check("no return to an unconverged preferred branch",
+          switch_starts(0x0004, (200, 20), active=1) == [])
+    check("no revertive switch on the preferred branch", switch_starts(0x0005, (20, 20), active=1)
+          == [])
+    check("CTRL bit 0 names the preferred branch",
+          switch_starts(0x0005, (20, 20), active=0) == [(2, "revert")])
+    check("one return at HOLDOFF 0", switch_starts(0x0004, (20, 20), active=1) == [(2, "revert")])
+    check("lockout holds back a fade switch",
+          switch_starts(0x0010, (0x300, 20)) == [])
+    check("lockout holds back a revertive switch",
+          switch_starts(0x0014, (20, 20), active=1) == [])
+    check("a forced request starts under lockout",
+          switch_starts(0x0010, (0x300, 20), request_at=50) == [(52, "forced")])
+    check("lockout of carrier 1 leaves carrier 0 alone",
+          switch_starts(0x0020, (0x300, 20)) == [(2, "fade")])
+    check("a forced request is taken by the revertive switch",
+          switch_starts(0x0004, (20, 20), active=1, holdoff=2, request_at=31) == [(33, "forced")])
+
+
 def main():
     check_default_filter()
     check_slice_updates()
@@ -280,6 +323,7 @@
     check_update_and_feeder()
     check_registers()
     check_counts()
+    check_revertive()
     failed = sum(1 for _, passed in results if not passed)
     print(f"{len(results) - failed} passed, {failed} failed")
     return 1 if failed else 0
diff -ruN a/model/diveq/controller.py b/model/diveq/controller.py
--- a/model/diveq/controller.py
+++ b/model/diveq/controller.py
@@ -10,8 +10,9 @@
 
 
 class SwitchController:
-    def __init__(self, active, params):
+    def __init__(self, active, params, carrier=0):
         self.params = params
+        self.carrier = carrier
         self.active = active
         self.k = 0
         self.start_symbol = None
@@ -25,6 +26,7 @@
         self.swap_cycles = []
         self.decided_fade = False
         self.blocked = []
+        self.locked = []
         self.events = []
         self.states = []
 
@@ -78,9 +80,19 @@
         if fade and converged and margin and not holdoff:
             self.blocked.append(t)
 
-        if not busy and (forced or faded):
+        # Lockout holds back the automatic starts, never a forced one. The
+        # revertive start needs the preferred branch, then standby, converged.
+        lockout = config.lockout(self.carrier)
+        if faded and lockout and not busy:
+            self.locked.append(t)
+        faded = faded and not lockout
+        reverting = (config.revertive(self.carrier) and not lockout and holdoff and converged
+                     and self.active != config.preferred(self.carrier))
+
+        if not busy and (forced or faded or reverting):
+            kind = "forced" if forced else "fade" if faded else "revert"
             self.start_symbol = t + 2
-            self.events.append(("start", t + 2, "forced" if forced else "fade", cycle))
+            self.events.append(("start", t + 2, kind, cycle))
             self.request = None
 
         # The roles swap, and the count rises, at the evaluation of the symbol
diff -ruN a/model/diveq/core.py b/model/diveq/core.py
--- a/model/diveq/core.py
+++ b/model/diveq/core.py
@@ -25,7 +25,7 @@
         delays = [registers.delay(b) for b in self.branches]
         self.feeder = Feeder(delays, params, release_cycle)
         self.monitors = (MseMonitor(), MseMonitor())
-        self.controller = SwitchController(registers.active_init(index), params)
+        self.controller = SwitchController(registers.active_init(index), params, index)
         self.symbol = 0
         self.outputs = []
         self.trace = []
diff -ruN a/model/diveq/design.py b/model/diveq/design.py
--- a/model/diveq/design.py
+++ b/model/diveq/design.py
@@ -276,13 +276,15 @@
             self.timed_write(line)
             return
         hop, address, cycle = line.hop, line.address, line.cycle
+        before = self.registers.top[reg.CTRL]
         value = self.registers.write(hop, address, line.data)
         if value is None:
             self.last_frame_inert = True
             return
 
         if hop == 0:
-            if address in reg.TOP_DATA_PATH:
+            if address in reg.TOP_DATA_PATH or (address == reg.CTRL
+                                                and self.switching_change(before, value)):
                 self.require_pause(cycle, "data-path write")
             if address == reg.CLEAR:
                 self.clear_command(value, cycle)
@@ -315,6 +317,14 @@
                 raise AmbiguityError("working-set read while a bank swap is due")
         self.state_change[hop] = cycle
 
+    @staticmethod
+    def switching_change(before, after):
+        """Whether a CTRL write changes what the switch controllers use now: the
+        switching bits, or a preferred branch while its carrier reverts."""
+        changed = before ^ after
+        reverting = (before | after) >> 2 & 3
+        return bool(changed & reg.CTRL_SWITCHING or changed & reverting)
+
     def timed_write(self, line):
         """STEP or EPOCH written in a pause so that the slice's register changes just
         before the first symbol of an epoch reaches it. The core's copy waits for the
diff -ruN a/model/diveq/registers.py b/model/diveq/registers.py
--- a/model/diveq/registers.py
+++ b/model/diveq/registers.py
@@ -31,7 +31,7 @@
 SNAP_INFO = 0x08
 EPOCHS = 0x09
 
-TOP_ID_VALUE = 0xD1E0
+TOP_ID_VALUE = 0xD1E1
 SLICE_ID_VALUE = 0xE051
 
 TOP_RESET = {
@@ -40,6 +40,9 @@
 }
 SLICE_RESET = {STEP: 0x000C, EPOCH: 0x0100, TAP_SEL: 0x0000}
 
+# CTRL bits of revertive switching (2 and 3) and lockout (4 and 5)
+CTRL_SWITCHING = 0x003C
+
 TOP_COMMANDS = (FORCE, SLIP, CLEAR)
 TOP_CORE_VALUES = (MSE0, MSE0 + 1, MSE0 + 2, MSE0 + 3, STATUS, SWITCHES)
 SLICE_CORE_VALUES = (SNAP, TAP_I, TAP_Q, TAP_STATUS, SNAP_INFO, EPOCHS)
@@ -57,7 +60,7 @@
 def top_write_value(address, data):
     data &= 0xFFFF
     if address == CTRL:
-        return data & 0x0003
+        return data & 0x003F
     if address == QAM:
         return qam_field(data & 7) | (qam_field((data >> 4) & 7) << 4)
     if DESKEW0 <= address < DESKEW0 + 4:
@@ -158,6 +161,15 @@
     def active_init(self, carrier):
         return (self.core_top[CTRL] >> carrier) & 1
 
+    def preferred(self, carrier):
+        return (self.core_top[CTRL] >> carrier) & 1
+
+    def revertive(self, carrier):
+        return bool(self.core_top[CTRL] >> (2 + carrier) & 1)
+
+    def lockout(self, carrier):
+        return bool(self.core_top[CTRL] >> (4 + carrier) & 1)
+
     @property
     def fade_threshold(self):
         return self.core_top[FADE_THR]
@@ -185,8 +197,10 @@
         return self.deferred.get((branch, EPOCH), self.core_slices[branch][EPOCH])
 
     def core_view(self):
-        """Configuration as the core sees it, for checks across a ring reset."""
-        top = tuple(sorted((a, v) for a, v in self.top.items() if a != CTRL))
+        """Configuration as the core sees it, for checks across a ring reset. Of
+        CTRL only the switching bits act before a core reset."""
+        top = tuple(sorted((a, v & CTRL_SWITCHING if a == CTRL else v)
+                           for a, v in self.top.items()))
         return (top,
                 tuple(tuple(sorted((a, v) for a, v in s.items() if a != TAP_SEL))
                       for s in self.slices))
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -21,7 +21,7 @@
 from scenario import DRAIN_GAP, FRAME_GAP, RESUME_GAP, RING_SETTLE, Profile, Scenario
 from stimulus import polar
 
-CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
+CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases_1_4")
 CONVERGED = 128
 
 # cycles from the last frame to a ring reset placed in a pause
@@ -662,8 +662,10 @@
 
 
 def build_limits(scenario):
+    # The switching bits of CTRL stay 0 here, so that the run acts as in
+    # release 1.3. The run ident writes them.
     for hop, address, data, final in (
-            (0, ring.QAM, 0x0077, 0x0022), (0, ring.CTRL, 0xFFFF, 0x0000),
+            (0, ring.QAM, 0x0077, 0x0022), (0, ring.CTRL, 0xFFC3, 0x0000),
             (0, ring.DESKEW0, 0xFFFF, 0x0000), (0, ring.HOLDOFF, 0xFFFF, None),
             (0, ring.LEAK, 0x00FF, 0x0004), (0, ring.HYST, 0xFFFF, 0x0040),
             (0, ring.ID, 0x1234, None), (1, ring.STEP, 0x00FF, 0x000A),
@@ -1375,6 +1377,217 @@
     require(len(open_races) >= len(RACE_OFFSETS), "too few clears meet a swap")
 
 
+# ============================================================================
+# revert
+# ============================================================================
+
+# Fades as in workload, each of which ends after a while, so that the carrier
+# may return to its preferred branch once that has converged again.
+FADE_GAIN = 0.05
+FADE_NOISE = 40.0
+REVERT_HOLDOFF = 0x08
+REVERT_FADE = 400
+
+
+def fade(scenario, c, antenna, after, symbols=None, mark=True):
+    scenario.impair(c, antenna, after, gain=FADE_GAIN, noise=FADE_NOISE, mark=mark,
+                    symbols=symbols)
+
+
+def build_revert(scenario):
+    configure(scenario, 0x34)
+    scenario.write(0, ring.HOLDOFF, REVERT_HOLDOFF)
+
+    # Carrier 0 prefers branch 0. Carrier 1 prefers branch 1 while it runs on
+    # branch 0 from the core reset, so it returns as soon as branch 1 has
+    # converged, with no fade.
+    scenario.write(0, ring.CTRL, 0x000E, pause=True)
+    scenario.read(0, ring.CTRL)
+    scenario.carrier(0, profile(4, MODERATE, 0.3))
+    scenario.carrier(1, profile(3, STRONG, 0.3, sample_phases=(2, 1)))
+    fade(scenario, 0, 0, 600, symbols=REVERT_FADE)
+    scenario.stream(1800)
+    scenario.status_reads()
+
+    # Carrier 1 fades off branch 1. A FORCE then waits for branch 1 to
+    # converge, and the revertive switch that starts at that symbol takes it.
+    fade(scenario, 1, 1, 100, symbols=2 * REVERT_FADE)
+    scenario.stream(REVERT_FADE + 150)
+    scenario.force(0b10, mark=False)
+    scenario.read(0, ring.STATUS)
+    scenario.stream(1000)
+    scenario.status_reads()
+
+    # With revertive switching off, carrier 0 stays off branch 0.
+    scenario.write(0, ring.CTRL, 0x000A, pause=True)
+    fade(scenario, 0, 0, 100, symbols=2 * REVERT_FADE)
+    scenario.stream(1400)
+    scenario.status_reads()
+
+
+def return_checks(result, c, start):
+    """A return starts at the first evaluation at which the preferred branch is
+    converged and the hold-off is over."""
+    symbol = result.starts(0, c)[start][1] - 2
+    trace = result.cores[0].carriers[c].trace
+    figures, active, _, _ = trace[symbol]
+    previous = trace[symbol - 1][0]
+    swaps = [event[1] for event in result.events(0, c, "swap") if event[1] <= symbol]
+    held = (swaps[-1] if swaps else 0) + 16 * REVERT_HOLDOFF - 1 == symbol
+    require(figures[active ^ 1] < 0x80, f"carrier {c} returned to an unconverged branch")
+    require(held or previous[active ^ 1] >= 0x80, f"carrier {c} returned later than it could")
+    return held
+
+
+def check_revert(result):
+    require(result.kinds(0, 0) == ["fade", "revert", "fade"],
+            "carrier 0 needs a fade switch, its return and a fade switch")
+    require(result.kinds(0, 1) == ["revert", "fade", "forced"],
+            "carrier 1 needs a return, a fade switch and a return with the FORCE")
+    for c in (0, 1):
+        require(result.cores[0].carriers[c].controller.active == 1,
+                f"carrier {c} does not end on branch 1")
+    held = [return_checks(result, c, start) for c, start in ((0, 1), (1, 0), (1, 2))]
+    require(True in held and False in held,
+            "no return waits for the hold-off, or none for convergence")
+    request = result.events(0, 1, "request")
+    require(request and result.starts(0, 1)[2][3] - request[0][1] > 500,
+            "the FORCE on carrier 1 did not wait for branch 1")
+    status = result.reads(0, ring.STATUS)[1]
+    require(status.mask & status.data & 0x0080, "the FORCE on carrier 1 is not pending")
+    counts = [line.data for line in result.reads(0, ring.SWITCHES)]
+    require(counts[0] == 0x0102 and counts[-1] == 0x0303, "SWITCHES does not count every switch")
+    for c in (0, 1):
+        require(max(result.figures(0, c)) < CONVERGED, f"carrier {c} did not converge")
+
+
+# ============================================================================
+# lockout
+# ============================================================================
+
+# symbols to the first fade, symbols of each fade held back, and symbols of
+# the crossfade before the CTRL write
+LOCKOUT_FADE = 1100
+LOCKOUT_HELD = 800
+LOCKOUT_CROSSFADE = 30
+
+
+def build_lockout(scenario):
+    configure(scenario, 0x34)
+    scenario.write(0, ring.HOLDOFF, 0x04)
+    scenario.write(0, ring.CTRL, 0x0010, pause=True)
+    scenario.carrier(0, profile(4, MODERATE, 0.3))
+    scenario.carrier(1, profile(3, STRONG, 0.3, sample_phases=(2, 1)))
+
+    # Carrier 0 keeps its faded branch under lockout until a FORCE.
+    fade(scenario, 0, 0, LOCKOUT_FADE, symbols=LOCKOUT_HELD + 200, mark=False)
+    scenario.stream(LOCKOUT_FADE + LOCKOUT_HELD)
+    scenario.status_reads()
+    scenario.force(0b01)
+    scenario.stream(800)
+    scenario.status_reads()
+
+    # With revertive switching on, lockout also holds back the return to
+    # branch 0, and then a fade switch off branch 1.
+    scenario.write(0, ring.CTRL, 0x0014, pause=True)
+    fade(scenario, 0, 1, 300, mark=False)
+    scenario.stream(300 + LOCKOUT_HELD)
+    scenario.status_reads()
+
+    # Cleared lockout lets the return and the fade switch start together.
+    scenario.write(0, ring.CTRL, 0x0004, pause=True)
+    scenario.read(0, ring.CTRL)
+    scenario.stream(300)
+    scenario.status_reads()
+
+    # Lockout set on carrier 1 inside its crossfade, which runs to its end
+    scenario.force(0b10)
+    scenario.stream(LOCKOUT_CROSSFADE)
+    scenario.write(0, ring.CTRL, 0x0024, pause=True)
+    scenario.stream(200)
+    scenario.status_reads()
+
+
+def check_lockout(result):
+    require(result.kinds(0, 0) == ["forced", "fade"], "carrier 0 needs a forced and one more switch")
+    require(result.kinds(0, 1) == ["forced"], "carrier 1 needs its forced switch")
+    controller = result.cores[0].carriers[0].controller
+    first = LOCKOUT_FADE + LOCKOUT_HELD
+    require(len([t for t in controller.locked if t < first]) > 200,
+            "lockout did not hold back the fade switch of branch 0")
+    require(len([t for t in controller.locked if t > first + 800]) > 200,
+            "lockout did not hold back the fade switch of branch 1")
+    status = [line.data for line in result.reads(0, ring.STATUS)]
+    require(status[0] & 0x0011 == 0x0010, "carrier 0 not faded on branch 0 under lockout")
+    require(status[2] & 0x0011 == 0x0011, "carrier 0 not faded on branch 1 under lockout")
+    require(result.reads(0, ring.MSE0)[1].data < 0x80,
+            "branch 0 not converged while lockout held back the return")
+    require(controller.active == 0, "carrier 0 did not return to branch 0")
+
+    write = [line.cycle for line in result.scenario.controls
+             if line.op == OP_WRITE and line.address == ring.CTRL and line.data == 0x0024][0]
+    before = len([s for s in result.expected.symbols[1] if s[3] < write])
+    swap = result.events(0, 1, "swap")
+    require(swap and result.starts(0, 1)[0][1] < before < swap[0][1],
+            "the CTRL write did not fall inside the crossfade of carrier 1")
+    counts = [line.data for line in result.reads(0, ring.SWITCHES)]
+    require(counts[-1] == 0x0102, "SWITCHES does not count every switch")
+
+
+# ============================================================================
+# ident
+# ============================================================================
+
+# Carrier 0 fades on branch 1 while the ring is in reset. The core keeps the
+# lockout of its copy until the release, and then takes CTRL at 0.
+IDENT_FADE = 1200
+IDENT_HELD = 900
+
+
+def build_ident(scenario):
+    scenario.read(0, ring.ID)
+    for data in (0xFFFF, 0x0014, 0x002B, 0x0000):
+        scenario.write(0, ring.CTRL, data, pause=True)
+        scenario.read(0, ring.CTRL)
+
+    # A core reset keeps CTRL, whose bit 0 puts carrier 0 on branch 1.
+    scenario.write(0, ring.CTRL, 0x0031, pause=True)
+    scenario.core_reset()
+    scenario.read(0, ring.CTRL)
+    configure(scenario, 0x34)
+    scenario.carrier(0, profile(4, MODERATE, 0.3))
+    scenario.carrier(1, profile(3, STRONG, 0.3, sample_phases=(2, 1)))
+    fade(scenario, 0, 1, IDENT_FADE)
+    scenario.stream(IDENT_FADE)
+    scenario.status_reads()
+
+    first, last = scenario.stream(IDENT_HELD)
+    start = first + HELD_START
+    _, release = scenario.ring_reset(start, hold=last + HELD_TAIL - start, pause=True)
+    scenario.wait_until(release)
+    scenario.read(0, ring.CTRL)
+    scenario.read(0, ring.ID)
+    configure(scenario, 0x34)
+    scenario.stream(300)
+    scenario.status_reads()
+
+
+def check_ident(result):
+    ids = [line.data for line in result.reads(0, ring.ID)]
+    require(ids == [0xD1E1, 0xD1E1], "ID does not read 0xD1E1")
+    control = [line.data for line in result.reads(0, ring.CTRL)]
+    require(control == [0x003F, 0x0014, 0x002B, 0x0000, 0x0031, 0x0000],
+            "CTRL does not show its write rule and resets")
+    controller = result.cores[1].carriers[0].controller
+    assert_cycle, release = result.design.ring_resets[0]
+    symbols = [s[3] for s in result.expected.symbols[0] if s[0] == 1]
+    during = [t for t in controller.locked if assert_cycle < symbols[t] < release]
+    require(len(during) > 200, "lockout did not hold back the fade switch in the ring reset")
+    require(result.kinds(1, 0) == ["fade"] and result.starts(1, 0)[0][3] > release,
+            "carrier 0 needs its fade switch after the ring reset")
+    require(controller.active == 0, "carrier 0 did not leave branch 1, which CTRL chose")
+
+
 RUNS = {
     "workload": 101,
     "core_reset": 102,
@@ -1389,6 +1602,9 @@
     "deskew_change": 111,
     "ring_hold": 112,
     "switch_counts": 113,
+    "revert": 114,
+    "lockout": 115,
+    "ident": 116,
 }
 
 
diff -ruN a/model/scenario.py b/model/scenario.py
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -99,11 +99,13 @@
         self.profiles[c] = profile
         self.streams[c] = CarrierStream(profile, self.delays[2 * c:2 * c + 2], self.rng)
 
-    def impair(self, c, antenna, after_symbols, gain, noise, mark=False):
-        """Fade or loss of one antenna from the given symbol on."""
+    def impair(self, c, antenna, after_symbols, gain, noise, mark=False, symbols=None):
+        """Fade or loss of one antenna from the given symbol on, for the given
+        number of symbols or for good."""
         stream = self.streams[c]
         start = stream.pointers[antenna] + 2 * after_symbols
-        stream.branches[antenna].impairments.append(Impairment(start, gain, noise))
+        end = None if symbols is None else start + 2 * symbols
+        stream.branches[antenna].impairments.append(Impairment(start, gain, noise, end))
         if mark:
             stream.marks[(antenna, start)] = c
 
@@ -206,9 +208,11 @@
         self.cursor = stamp
         return stamp
 
-    def write(self, hop, address, data):
-        data_path = (address in ring.TOP_DATA_PATH if hop == 0
-                     else address in ring.SLICE_DATA_PATH)
+    def write(self, hop, address, data, pause=False):
+        """With pause, the write is placed in a pause as a data-path write is, as
+        a CTRL write that changes the switching bits must be."""
+        data_path = pause or (address in ring.TOP_DATA_PATH if hop == 0
+                              else address in ring.SLICE_DATA_PATH)
         earliest = self.last_sample + DRAIN_GAP if data_path else 0
         stamp = self.frame(OP_WRITE, hop, address, data, earliest=earliest)
         if data_path:
diff -ruN a/model/stimulus.py b/model/stimulus.py
--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -52,10 +52,11 @@
 
 
 class Impairment:
-    def __init__(self, start, gain, noise):
+    def __init__(self, start, gain, noise, end=None):
         self.start = start
         self.gain = gain
         self.noise = noise
+        self.end = end
 
 
 class Branch:
@@ -85,7 +86,7 @@
         value = self.content(index - base)
         noise = self.noise
         for impairment in self.impairments:
-            if index >= impairment.start:
+            if index >= impairment.start and (impairment.end is None or index < impairment.end):
                 value *= impairment.gain
                 noise = math.hypot(noise, impairment.noise)
         value += complex(self.rng.gauss(0.0, noise), self.rng.gauss(0.0, noise))
diff -ruN a/tb/diveq_tb.sv b/tb/diveq_tb.sv
--- a/tb/diveq_tb.sv
+++ b/tb/diveq_tb.sv
@@ -133,7 +133,7 @@
   // ==========================================================================
 
   string       test_name;
-  string       case_root = "tests/cases";
+  string       case_root = "tests/cases_1_4";
   int          steps     = STEPS;
   string       case_path;
   logic [31:0] counts [4];
