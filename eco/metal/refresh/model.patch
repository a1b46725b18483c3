diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -66,7 +66,31 @@
 Where several starts meet, one crossfade starts and takes a pending forced
 request. A ``CTRL`` write that changes what the controllers use now is
 placed in a pause, as a threshold is, because the revertive term reaches
-the controller one core cycle after the core's copy. ``ID`` reads 0xD200.
+the controller one core cycle after the core's copy. ``ID`` reads 0xD201,
+the identifier of release 2.1.
+
+Release 2.1 lets ``core_clk`` stop while the ring writes (Specification,
+section 13). Control operation 14 stops the clock after the edge of its
+cycle, and the frames stamped with it are written while it is stopped. The
+bench starts the clock again once the ring is idle, a whole number of ring
+periods later, so the ring edges keep their place against the core cycles.
+The core keeps its copy of the top's registers until the refresh at phase
+24 of the bridge's phase count, edge ((24 - p) mod 64) + 1 after the start,
+or until edge 3 if a command toggle arrives. A clock that stops within a
+write, or just after the flag's fall, leaves the load to take the copy at
+edge 1, 2 or 3. The phase count runs from the first edge after the core
+leaves reset. A stop before the copy's edge carries the
+held copy on to the next start, so a delay written and written back before
+the refresh never reaches the feeder, and one written back after it
+restarts the branch's average. A command bit written an odd number of times
+acts once from edge 5, and one written twice makes no request.
+
+Writes with the clock stopped fall in a pause, except thresholds and the
+hold-off written together with a command, whose toggle takes the copy
+before the command acts. The model then takes the copy for every symbol
+sent after the stop, and requires each evaluation near the stop to decide
+alike with the old copy, with the new one and, where the stop forces the
+carrier, with the new copy and the forced request.
 
 A sample sets its branch's overrun flag when ``W - R``, counted with it, is
 511 or more. The model counts a sample at its stamp against the pointers of
diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -235,8 +235,18 @@
     check("CLEAR takes bits 1 and 0", reg.top_write_value(reg.CLEAR, 0xFFFF) == 0x0003)
     registers = reg.RingRegisters()
     registers.write(0, reg.ID, 0)
-    check("ID is read-only", registers.config_read(0, reg.ID) == 0xD200)
+    check("ID is read-only", registers.config_read(0, reg.ID) == 0xD201)
     check("slice ID", registers.config_read(1, reg.SLICE_ID) == 0xE200)
+
+    # The core keeps its copy of the top through a stopped clock.
+    registers = reg.RingRegisters()
+    registers.stop()
+    registers.write(0, reg.CONV_THR, 0x0040)
+    registers.stop()
+    held = registers.converged_threshold
+    registers.take_copy()
+    check("a stopped clock keeps the copy until it is taken",
+          held == 0x0080 and registers.converged_threshold == 0x0040)
     check("unlisted address reads 0", registers.config_read(4, 0x3F) == 0)
     check("SNAP 9 to 15 is 0", reg.slice_write_value(reg.SNAP, 12) == 0)
 
diff -ruN a/model/diveq/controller.py b/model/diveq/controller.py
--- a/model/diveq/controller.py
+++ b/model/diveq/controller.py
@@ -30,6 +30,7 @@
         self.locked = []
         self.events = []
         self.states = []
+        self.window = None
 
     # ------------------------------------------------------------------------
     # State for the next symbol
@@ -69,6 +70,8 @@
     # ------------------------------------------------------------------------
 
     def evaluate(self, t, figure_active, figure_standby, config, cycle):
+        if self.window is not None:
+            self.check_window(t, figure_active, figure_standby, cycle)
         fade = figure_active > config.fade_threshold
         converged = figure_standby < config.converged_threshold
         margin = figure_standby + config.hysteresis < figure_active
@@ -107,6 +110,45 @@
         self.states.append(self.status_bits())
 
     # ------------------------------------------------------------------------
+    # Configuration written with the clock stopped in traffic
+    # ------------------------------------------------------------------------
+
+    def watch(self, first, last, old, new, forced):
+        """Evaluations estimated from the first to the last cycle may take the old
+        copy without the forced request of the stop, the new copy without it, or
+        the new copy with it, so these must decide alike."""
+        self.window = (first, last, old, new, self.request is not None, forced)
+
+    def decision(self, t, figure_active, figure_standby, config, pending):
+        fade = figure_active > config.fade_threshold
+        converged = figure_standby < config.converged_threshold
+        margin = figure_standby + config.hysteresis < figure_active
+        holdoff = t - self.last_swap + 1 >= 16 * config.holdoff
+        lockout = config.lockout(self.carrier)
+        busy = self.k != 0 or self.start_symbol is not None
+        starts = not busy and (
+            (pending and converged)
+            or (fade and converged and margin and holdoff and not lockout)
+            or (config.revertive(self.carrier) and not lockout and holdoff and converged
+                and self.active != config.preferred(self.carrier)))
+        return fade, starts
+
+    def check_window(self, t, figure_active, figure_standby, cycle):
+        first, last, old, new, pending, forced = self.window
+        if cycle > last:
+            self.window = None
+            return
+        if cycle < first:
+            return
+        decisions = {self.decision(t, figure_active, figure_standby, old, pending),
+                     self.decision(t, figure_active, figure_standby, new, pending or forced)}
+        if forced:
+            decisions.add(self.decision(t, figure_active, figure_standby, new, pending))
+        if len(decisions) > 1:
+            raise AmbiguityError(f"evaluation after symbol {t} near cycle {cycle} depends on "
+                                 "the copy taken after a stopped clock")
+
+    # ------------------------------------------------------------------------
     # Forced requests
     # ------------------------------------------------------------------------
 
diff -ruN a/model/diveq/design.py b/model/diveq/design.py
--- a/model/diveq/design.py
+++ b/model/diveq/design.py
@@ -26,6 +26,7 @@
 OP_CORE_PULSE = 11
 OP_READ_EITHER = 12
 OP_RACE = 13
+OP_CLOCK_STOP = 14
 
 # Cycle margins of the stimulus rules. The RTL's own latencies are not
 # modelled, so every stamp that matters keeps these distances.
@@ -81,6 +82,25 @@
 
 RING_PHASE_PS = ring_phase(CORE_PERIOD_PS)
 
+# Copy of the top's configuration after core_clk starts again, in edges from
+# the first rising edge after the start. The bridge's phase count runs from
+# the first edge after the core leaves reset, and its refresh at phase 24
+# comes once in 64 edges. A command written with the clock stopped acts from
+# edge 5.
+PHASES = 64
+REFRESH_PHASE = 24
+TOGGLE_EDGE = 3
+COMMAND_EDGE = 5
+
+# Only these may be written with the clock stopped while symbols flow, and
+# only together with a command, whose toggle takes the copy at edge 3.
+STOPPED_IN_TRAFFIC = (reg.FADE_THR, reg.CONV_THR, reg.HYST, reg.HOLDOFF)
+
+# Evaluations that the core may make with either copy, around a stop in
+# traffic, as estimated from the feeder's send cycles
+STOP_EARLY = 10
+STOP_LATE = 60
+
 # A read returns a core value at most 2 us old. After a ring reset the ring's
 # copy of the core values reads 0 until its first refresh.
 READ_AGE_PS = 2_000_000
@@ -131,6 +151,15 @@
 
 
 @dataclass
+class ClockStop:
+    cycle: int
+    phase: int
+    load_edge: int
+    toggles: dict = field(default_factory=dict)
+    writes: list = field(default_factory=list)
+
+
+@dataclass
 class Expected:
     symbols: tuple = field(default_factory=lambda: ([], []))
     marks: list = field(default_factory=list)
@@ -164,6 +193,9 @@
         self.pulse_clear = None
         self.last_clear = None
         self.count_reads = []
+        self.stop = None
+        self.copy_cycle = None
+        self.top_frames = []
         self.expected = Expected()
 
     # ------------------------------------------------------------------------
@@ -188,6 +220,14 @@
     def advance(self, until):
         if self.core is None:
             return
+        if self.stop is not None and until > self.stop.cycle:
+            self.finish_stop()
+        while self.copy_cycle is not None and self.copy_cycle < until:
+            self.send_symbols(self.copy_cycle)
+            self.take_copy()
+        self.send_symbols(until)
+
+    def send_symbols(self, until):
         for carrier in self.core.carriers:
             while True:
                 ready = carrier.ready_cycle()
@@ -235,6 +275,7 @@
         if line.op == OP_READ_EITHER:
             line.op, line.mask = OP_READ, 0xFFFF
         handler = {
+            OP_CLOCK_STOP: self.clock_stop,
             OP_WRITE: self.ring_write,
             OP_READ: self.ring_read,
             OP_CORE_ASSERT: self.core_reset_assert,
@@ -245,8 +286,13 @@
             OP_CORE_PULSE: self.core_reset_pulse,
         }.get(line.op)
         if line.op in (OP_WRITE, OP_READ):
-            if line.cycle - self.last_frame < FRAME_SPACING:
+            stopped = self.stop is not None and line.cycle == self.stop.cycle
+            if line.op == OP_READ and stopped:
+                raise StimulusError(f"ring read at cycle {line.cycle} with core_clk stopped")
+            if line.cycle - self.last_frame < FRAME_SPACING and not stopped:
                 raise StimulusError(f"ring frame at cycle {line.cycle} follows too closely")
+            if line.op == OP_WRITE and line.hop == 0 and not stopped:
+                self.top_frames.append(line.cycle)
             self.last_frame = line.cycle
             self.last_frame_inert = False
             if self.frame_dropped(line):
@@ -296,6 +342,11 @@
             self.timed_write(line)
             return
         hop, address, cycle = line.hop, line.address, line.cycle
+        if self.stop is not None and cycle == self.stop.cycle:
+            self.stopped_write(line)
+            return
+        if self.registers.stopped is not None and hop == 0 and address not in reg.TOP_COMMANDS:
+            raise StimulusError(f"write at cycle {cycle} while the copy of a stop is pending")
         before = self.registers.top[reg.CTRL]
         value = self.registers.write(hop, address, line.data)
         if value is None:
@@ -430,6 +481,138 @@
         self.state_change[0] = cycle
 
     # ------------------------------------------------------------------------
+    # Stopped core clock
+    # ------------------------------------------------------------------------
+
+    def held_phase(self, cycle):
+        """Phase count of the core bridge after the edge of the given cycle."""
+        return (cycle - self.core.release_cycle - RELEASE_EDGES + 1) % PHASES
+
+    def busy_flag(self, cycle):
+        """The top node's busy flag at the core edge of the given cycle. It rises at
+        the ring edge of word 2 and falls two edges after word 3."""
+        time_ps = cycle * CORE_PERIOD_PS
+        for stamp in self.top_frames[-4:]:
+            first = frame_start_edge(stamp)
+            if ring_edge_ps(first + 2) < time_ps < ring_edge_ps(first + BUSY_FALL_WORDS):
+                return True
+        return False
+
+    def load_edge(self, cycle):
+        """Edge after the start at which the load at the flag's fall takes the copy,
+        for a clock stopped after the edge of the given cycle, or 0. The two stages
+        of the synchronizer hold the flag of that edge and the one before, and the
+        pending flag that of the edge before those."""
+        if self.busy_flag(cycle):
+            return 3
+        if self.busy_flag(cycle - 1):
+            return 2
+        if self.busy_flag(cycle - 2):
+            return 1
+        return 0
+
+    def clock_stop(self, line):
+        """core_clk stops after the edge of the line's cycle. The frames stamped
+        with the stop are sent while it is stopped, and the bench starts the clock
+        again once the ring is idle."""
+        cycle = line.cycle
+        if self.core is None or self.stop is not None or self.ring_assert is not None:
+            raise StimulusError(f"clock stop at cycle {cycle} without a running core")
+        if self.copy_cycle is not None:
+            if self.copy_cycle <= cycle:
+                self.take_copy()
+            else:
+                self.copy_cycle = None
+        self.registers.stop()
+        self.stop = ClockStop(cycle, self.held_phase(cycle), self.load_edge(cycle))
+
+    def stopped_write(self, line):
+        hop, address, cycle = line.hop, line.address, line.cycle
+        if hop > 0:
+            if address in (reg.SNAP, reg.TAP_SEL):
+                raise StimulusError(f"slice command at cycle {cycle} with core_clk stopped")
+            # A slice copies in every cycle with its flag low, so it takes the
+            # value in the first edges after the start.
+            self.registers.write(hop, address, line.data)
+            if address in reg.SLICE_DATA_PATH:
+                self.require_pause(cycle, "slice write with core_clk stopped")
+            return
+        value = self.registers.write(hop, address, line.data)
+        if value is None:
+            return
+        if address in reg.TOP_COMMANDS:
+            self.stop.toggles[address] = self.stop.toggles.get(address, 0) ^ value
+        else:
+            self.stop.writes.append(address)
+
+    def finish_stop(self):
+        """The clock starts again. A command bit written an odd number of times
+        acts once from edge 5. The copy takes the configuration at the load of a
+        fall that the synchronizer has not yet passed on, else at the refresh or
+        at edge 3 after a toggle, whichever comes first."""
+        stop, self.stop = self.stop, None
+        cycle = stop.cycle
+        toggled = any(stop.toggles.values())
+        if stop.load_edge:
+            edge = stop.load_edge
+        else:
+            edge = (REFRESH_PHASE - stop.phase) % PHASES + 1
+            if toggled:
+                edge = min(edge, TOGGLE_EDGE)
+        self.copy_cycle = cycle + edge
+
+        in_traffic = bool(stop.writes) and toggled and set(stop.writes) <= set(STOPPED_IN_TRAFFIC)
+        if in_traffic:
+            # The model evaluates a symbol as it is sent, well before the core
+            # does, so the copy of edge 3 stands for every symbol sent after the
+            # stop. The window covers the evaluations that the core makes in
+            # between.
+            old = self.registers.view(self.registers.stopped)
+            new = self.registers.view(self.registers.top)
+            forced = stop.toggles.get(reg.FORCE, 0)
+            for carrier in self.core.carriers:
+                carrier.controller.watch(cycle - STOP_EARLY, cycle + STOP_LATE, old, new,
+                                         bool(forced >> carrier.index & 1))
+            self.take_copy()
+        elif stop.writes:
+            self.require_pause(cycle, "write with core_clk stopped")
+
+        for address, bits in stop.toggles.items():
+            if not bits:
+                continue
+            if address == reg.CLEAR and bits & 2:
+                raise StimulusError(f"CLEAR of the counts at cycle {cycle} with core_clk stopped")
+            if address == reg.SLIP:
+                self.require_pause(cycle, "SLIP with core_clk stopped")
+            if not self.command_taken(cycle):
+                continue
+            if address == reg.CLEAR:
+                self.core.clear_flags()
+            for c in (0, 1):
+                if bits >> c & 1 and address == reg.FORCE:
+                    self.core.carriers[c].controller.force(cycle + COMMAND_EDGE)
+                elif bits >> c & 1 and address == reg.SLIP:
+                    self.core.carriers[c].feeder.slip()
+            self.state_change[0] = cycle
+        if stop.toggles:
+            self.last_command = cycle
+
+    def take_copy(self):
+        """The core's copy takes the top's registers. A delay that changes goes to
+        the feeder as a write with the clock running does."""
+        cycle, self.copy_cycle = self.copy_cycle, None
+        before = dict(self.registers.core_top)
+        self.registers.take_copy()
+        after = self.registers.core_top
+        changed = [address for address, value in after.items() if before.get(address) != value]
+        for address in changed:
+            if reg.DESKEW0 <= address < reg.DESKEW0 + 4:
+                branch = address - reg.DESKEW0
+                self.core.carriers[branch >> 1].set_delay(branch & 1, after[address])
+        if changed:
+            self.state_change[0] = max(self.state_change.get(0, -1000), cycle)
+
+    # ------------------------------------------------------------------------
     # Reads
     # ------------------------------------------------------------------------
 
@@ -593,11 +776,17 @@
             raise StimulusError(f"command at cycle {self.last_command} meets the core reset")
         if cycle - self.last_core_read < CORE_READ_TIME:
             raise StimulusError(f"core read at cycle {self.last_core_read} meets the core reset")
+        if self.stop is not None:
+            raise StimulusError(f"core reset at cycle {cycle} with core_clk stopped")
         self.core = None
         self.core_assert = cycle
         self.segment += 1
         self.hold_until = 0
 
+        # The core that leaves reset copies the whole configuration.
+        self.registers.take_copy()
+        self.copy_cycle = None
+
     def core_reset_release(self, line):
         if self.core is not None:
             raise StimulusError("core reset released without assertion")
@@ -618,6 +807,8 @@
                 self.clear_meets_ring_reset(line.cycle)
             elif not self.last_frame_inert:
                 raise StimulusError(f"ring frame at cycle {self.last_frame} meets the ring reset")
+        if self.stop is not None or self.registers.stopped is not None:
+            raise StimulusError(f"ring reset at cycle {line.cycle} around a stopped core_clk")
         self.ring_assert = line.cycle
         self.view_before = self.registers.core_view()
 
diff -ruN a/model/diveq/registers.py b/model/diveq/registers.py
--- a/model/diveq/registers.py
+++ b/model/diveq/registers.py
@@ -34,7 +34,7 @@
 SNAP_INFO = 0x08
 EPOCHS = 0x09
 
-TOP_ID_VALUE = 0xD200
+TOP_ID_VALUE = 0xD201
 SLICE_ID_VALUE = 0xE200
 SHORTEST_EPOCH = Parameters().swap_symbols
 
@@ -102,6 +102,7 @@
     def __init__(self, shortest_epoch=SHORTEST_EPOCH):
         self.shortest_epoch = shortest_epoch
         self.held = None
+        self.stopped = None
         self.deferred = {}
         self.reset()
 
@@ -116,6 +117,23 @@
     def release(self):
         self.held = None
 
+    def stop(self):
+        """With core_clk stopped the core keeps the copy of the top's registers that
+        it had, until the copy that follows the restart. A copy still waiting
+        from an earlier stop stays the one held."""
+        if self.stopped is None:
+            self.stopped = dict(self.top)
+
+    def take_copy(self):
+        self.stopped = None
+
+    def view(self, top):
+        """Registers that show the given values of the top node to the core."""
+        view = RingRegisters(self.shortest_epoch)
+        view.top = dict(top)
+        view.slices = self.slices
+        return view
+
     def defer(self, branch, address, value):
         """The slice keeps an old value until its next epoch start."""
         self.deferred[(branch, address)] = value
@@ -151,7 +169,9 @@
 
     @property
     def core_top(self):
-        return self.held[0] if self.held else self.top
+        if self.held:
+            return self.held[0]
+        return self.stopped if self.stopped is not None else self.top
 
     @property
     def core_slices(self):
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,10 +14,10 @@
 from diveq.arith import to_signed
 from diveq.core import EVALUATION_LATENCY
 from diveq.counts import CLEAR_EDGES, COUNT_MAX, SWAP_EARLY, SWAP_LATE
-from diveq.design import (BUSY_FALL_WORDS, CORE_PERIOD_PS, OP_RACE, OP_READ, OP_READ_EITHER,
-                          OP_WRITE, READ_AGE_PS, RELEASE_EDGES, RING_PERIOD_PS, RING_PHASE_PS,
-                          Control, Design, core_edge_after, frame_start_edge, ring_edge_after,
-                          ring_edge_ps)
+from diveq.design import (BUSY_FALL_WORDS, CORE_PERIOD_PS, OP_CLOCK_STOP, OP_RACE, OP_READ, OP_READ_EITHER,
+                          OP_WRITE, PHASES, READ_AGE_PS, REFRESH_PHASE, RELEASE_EDGES,
+                          RING_PERIOD_PS, RING_PHASE_PS, Control, Design, core_edge_after,
+                          frame_start_edge, ring_edge_after, ring_edge_ps)
 from diveq.feeder import FIFO_DEPTH, MAX_DELAY, OVERRUN_FILL, WRITE_LATENCY
 from diveq.params import CROSSFADE_STEPS, Parameters
 from scenario import DRAIN_GAP, FRAME_GAP, RESUME_GAP, RING_SETTLE, Profile, Scenario
@@ -1823,6 +1823,293 @@
     require(controller.active == 0, "carrier 0 did not leave branch 1, which CTRL chose")
 
 
+# ============================================================================
+# Stopped core clock (release 2.1)
+# ============================================================================
+
+def held_phase(scenario, cycle):
+    """Phase count of the core bridge after the edge of the given cycle."""
+    return (cycle - scenario.release - RELEASE_EDGES + 1) % PHASES
+
+
+def refresh_edge(phase):
+    """Edge after the start at which the refresh takes the copy."""
+    return (REFRESH_PHASE - phase) % PHASES + 1
+
+
+def pause_stop(scenario, phase, earliest=0):
+    """First stamp in the pause after the last stream at which the clock stops
+    with the given phase count held."""
+    cycle = max(scenario.cursor, scenario.last_sample + DRAIN_GAP,
+                scenario.last_frame + FRAME_GAP, earliest)
+    while held_phase(scenario, cycle) != phase:
+        cycle += 1
+    return cycle
+
+
+def follow_delay(scenario, branch, value):
+    """A delay of a standby taken by the copy after a start, with no crossfade
+    running, moves its read pointer. Its path stays, so the branch is out of
+    line until the delay is written back."""
+    stream = scenario.streams[branch >> 1]
+    stream.pointers[branch & 1] += scenario.delays[branch] - value
+    scenario.delays[branch] = value
+
+
+# ----------------------------------------------------------------------------
+# clock_stop
+# ----------------------------------------------------------------------------
+
+# A short leak lets a restarted standby average settle within a short
+# stream. No switch starts, since no standby is ever converged.
+STOP_LEAK = 2
+PROBE_SYMBOLS = 40
+
+# The clock stops at an edge after the ring edge that takes the given word
+# of a write started with the clock running: words 0 to 3, and the edge of
+# the flag's fall (5).
+WORD_OFFSETS = {0: range(6), 1: range(6), 2: range(6), 3: range(6), 5: range(2)}
+POSITIONS = ("before", 0, 1, 2, 3, 5, "several", "several started")
+
+# A stop follows the last by more than the longest wait for its copy.
+STOP_SPACING = PHASES + 8
+
+
+def probe_pair(scenario, phase):
+    """A standby delay written with the clock stopped and written back before
+    the refresh, and one written back just after it. The first copy leaves the
+    average of branch 1 as it was, the second restarts that of branch 3."""
+    edge = refresh_edge(phase)
+    early = pause_stop(scenario, phase)
+    if edge > 1:
+        scenario.clock_stop(early, [(0, ring.DESKEW0 + 1, 1)], pause=True)
+        scenario.clock_stop(early + edge - 1, [(0, ring.DESKEW0 + 1, 0)], pause=True)
+    late = early + PHASES
+    scenario.clock_stop(late, [(0, ring.DESKEW0 + 3, 1)], pause=True)
+    scenario.clock_stop(late + edge, [(0, ring.DESKEW0 + 3, 0)], pause=True)
+    scenario.read(0, ring.MSE0 + 1)
+    scenario.read(0, ring.MSE0 + 3)
+
+
+def word_stop(scenario, word, phases, earliest):
+    """A write started with the clock running, and the first stop within the
+    given word whose phase is still wanted."""
+    first = max(earliest, scenario.cursor, scenario.last_frame + FRAME_GAP)
+    for stamp in range(first, first + 4 * PHASES):
+        edge = core_edge_after(ring_edge_ps(frame_start_edge(stamp) + word))
+        for offset in WORD_OFFSETS[word]:
+            if held_phase(scenario, edge + offset) in phases:
+                return stamp, edge + offset
+    raise RunError(f"no stop in word {word} reaches the wanted phases")
+
+
+def position_stops(scenario, position, toggles):
+    """The clock stops at every phase, at one position against a write."""
+    wanted = set(range(PHASES))
+    next_stop = scenario.cursor
+    next_write = scenario.cursor
+    while wanted:
+        delay1 = toggles["delay1"] ^ 1
+        delay3 = toggles["delay3"] ^ 1
+        leak = STOP_LEAK + 1 if toggles["leak"] == STOP_LEAK else STOP_LEAK
+        if position in ("before", "several"):
+            stop = max(next_stop, scenario.last_frame + FRAME_GAP)
+            while held_phase(scenario, stop) not in wanted:
+                stop += 1
+            writes = [(0, ring.DESKEW0 + 1, delay1)]
+            if position == "several":
+                writes += [(0, ring.LEAK, leak), (0, ring.DESKEW0 + 3, delay3)]
+        else:
+            word = 1 if position == "several started" else position
+            stamp, stop = word_stop(scenario, word, wanted, next_write)
+            scenario.cursor = stamp
+            require(scenario.write(0, ring.DESKEW0 + 1, delay1) == stamp,
+                    f"write at cycle {stamp} moved")
+            writes = []
+            if position == "several started":
+                writes = [(0, ring.LEAK, leak), (0, ring.DESKEW0 + 3, delay3)]
+        wanted.discard(held_phase(scenario, stop))
+        scenario.clock_stop(stop, writes, pause=True)
+        follow_delay(scenario, 1, delay1)
+        toggles["delay1"] = delay1
+        if len(writes) > 1:
+            follow_delay(scenario, 3, delay3)
+            toggles["delay3"] = delay3
+            toggles["leak"] = leak
+        next_write = stop + PHASES + 1
+        next_stop = stop + STOP_SPACING
+        scenario.cursor = next_write
+
+
+def build_clock_stop(scenario):
+    configure(scenario, 0x33, epoch=64)
+    scenario.write(0, ring.FADE_THR, 0xFFFF)
+    scenario.write(0, ring.CONV_THR, 0)
+    scenario.carrier(0, profile(3, MODERATE, 0.3))
+    scenario.carrier(1, profile(3, MILD, 0.3, sample_phases=(1, 2)))
+    scenario.stream(800)
+    scenario.write(0, ring.LEAK, STOP_LEAK)
+    scenario.stream(100)
+    scenario.status_reads()
+
+    for phase in range(PHASES):
+        scenario.stream(PROBE_SYMBOLS)
+        probe_pair(scenario, phase)
+
+    # every phase at each position, in one pause per position
+    toggles = {"delay1": 0, "delay3": 0, "leak": STOP_LEAK}
+    for position in POSITIONS:
+        scenario.stream(PROBE_SYMBOLS)
+        scenario.wait_until(scenario.last_sample + DRAIN_GAP)
+        position_stops(scenario, position, toggles)
+        scenario.read(0, ring.MSE0 + 1)
+    for branch, name in ((1, "delay1"), (3, "delay3")):
+        if toggles[name]:
+            stop = pause_stop(scenario, 0)
+            scenario.clock_stop(stop, [(0, ring.DESKEW0 + branch, 0)], pause=True)
+            follow_delay(scenario, branch, 0)
+    scenario.stream(300)
+    scenario.status_reads()
+
+
+def check_clock_stop(result):
+    stops = [c.cycle for c in result.scenario.controls if c.op == OP_CLOCK_STOP]
+    require(len(stops) >= PHASES * (2 + len(POSITIONS)), f"only {len(stops)} clock stops")
+    for c in (0, 1):
+        require(not result.starts(0, c), f"carrier {c} switched")
+    figures = [line.data for line in result.reads(0, ring.MSE0 + 1)][1:PHASES + 1]
+    require(all(figure < 0x8000 for figure in figures),
+            "a delay written back before the refresh restarted the average of branch 1")
+    figures = [line.data for line in result.reads(0, ring.MSE0 + 3)][1:PHASES + 1]
+    require(all(figure == 0xFFFF for figure in figures),
+            "a delay written back after the refresh left the average of branch 3")
+
+
+# ----------------------------------------------------------------------------
+# stop_force
+# ----------------------------------------------------------------------------
+
+# Both branches of carrier 0 settle between the two thresholds, so a forced
+# request starts against 0x0080 and waits against 0x0040. A long leak keeps
+# the figures there.
+FORCE_NOISE = 1.05
+FORCE_LEAK = 8
+CONV_HIGH = 0x0080
+CONV_LOW = 0x0040
+
+# Each stream first carries the crossfade of the request before, and the
+# clock stops well after it, with symbols in flight.
+FORCE_SYMBOLS = 150
+FORCE_STOP_SYMBOLS = 90
+FORCE_STOP_MARGIN = 200
+
+
+def build_stop_force(scenario):
+    configure(scenario, 0x33, epoch=64)
+    scenario.write(0, ring.LEAK, 4)
+    scenario.carrier(0, profile(3, MODERATE, FORCE_NOISE))
+    scenario.carrier(1, profile(3, MILD, 0.3, sample_phases=(1, 2)))
+    scenario.stream(600)
+    scenario.write(0, ring.LEAK, FORCE_LEAK)
+    scenario.stream(900)
+    scenario.status_reads()
+
+    steps = scenario.params.steps
+    for phase in range(PHASES):
+        first, last = scenario.stream(FORCE_SYMBOLS)
+        stop = first + FORCE_STOP_SYMBOLS * steps
+        while held_phase(scenario, stop) != phase:
+            stop += 1
+        require(stop < last - FORCE_STOP_MARGIN, f"stop at cycle {stop} too near the pause")
+        scenario.clock_stop(stop, [(0, ring.CONV_THR, CONV_LOW), (0, ring.FORCE, 0b01)])
+        scenario.read(0, ring.STATUS)
+        scenario.write(0, ring.CONV_THR, CONV_HIGH)
+    scenario.stream(FORCE_SYMBOLS)
+    scenario.status_reads()
+
+
+def check_stop_force(result):
+    require(result.kinds(0, 0) == ["forced"] * PHASES,
+            f"carrier 0 has {len(result.kinds(0, 0))} starts, {PHASES} forced ones expected")
+    require(not result.starts(0, 1), "carrier 1 switched")
+    require(not result.events(0, 0, "dropped"), "a forced request was dropped")
+    restores = [c.cycle for c in result.scenario.controls
+                if c.op == OP_WRITE and c.address == ring.CONV_THR and c.data == CONV_HIGH]
+    starts = [event[3] for event in result.starts(0, 0)]
+    require(len(restores) == PHASES and all(a < b for a, b in zip(restores, starts)),
+            "a forced request started before the threshold was raised again")
+    status = [line for line in result.reads(0, ring.STATUS)][1:PHASES + 1]
+    require(all(line.mask & 0x0044 == 0x0044 and line.data & 0x0044 == 0x0040 for line in status),
+            "STATUS does not show the request pending without a crossfade")
+
+
+# ----------------------------------------------------------------------------
+# stop_twice
+# ----------------------------------------------------------------------------
+
+# phases held at the stops, each with a refresh late after the start
+TWICE_PHASES = (30, 41, 52, 63)
+
+
+def build_stop_twice(scenario):
+    configure(scenario, 0x33, epoch=64)
+    scenario.carrier(0, profile(3, MODERATE, 0.3))
+    scenario.carrier(1, profile(3, MILD, 0.3, sample_phases=(1, 2)))
+    scenario.stream(1200)
+    scenario.status_reads()
+
+    # FORCE bit 0 twice, with a standby delay of carrier 1 that the refresh takes
+    stop = pause_stop(scenario, TWICE_PHASES[0])
+    scenario.clock_stop(stop, [(0, ring.FORCE, 0b01), (0, ring.FORCE, 0b01),
+                               (0, ring.DESKEW0 + 3, 2)], pause=True)
+    follow_delay(scenario, 3, 2)
+    scenario.read(0, ring.STATUS)
+    scenario.stream(200)
+
+    # SLIP bit 0 twice
+    stop = pause_stop(scenario, TWICE_PHASES[1])
+    scenario.clock_stop(stop, [(0, ring.SLIP, 0b01), (0, ring.SLIP, 0b01),
+                               (0, ring.DESKEW0 + 3, 0)], pause=True)
+    follow_delay(scenario, 3, 0)
+    scenario.stream(200)
+    scenario.status_reads()
+
+    # force_dropped set by a FORCE in a crossfade, then CLEAR bit 0 twice
+    scenario.force(0b01, mark=False)
+    scenario.stream(20)
+    scenario.write(0, ring.FORCE, 0b01)
+    scenario.stream(100)
+    scenario.read(0, ring.STATUS)
+    stop = pause_stop(scenario, TWICE_PHASES[2])
+    scenario.clock_stop(stop, [(0, ring.CLEAR, 0b01), (0, ring.CLEAR, 0b01),
+                               (0, ring.DESKEW0 + 3, 2)], pause=True)
+    follow_delay(scenario, 3, 2)
+    scenario.read(0, ring.STATUS)
+    scenario.write(0, ring.CLEAR, 0b01)
+    scenario.read(0, ring.STATUS)
+
+    # FORCE bit 0 once acts once
+    stop = pause_stop(scenario, TWICE_PHASES[3])
+    scenario.clock_stop(stop, [(0, ring.FORCE, 0b01), (0, ring.DESKEW0 + 3, 0)], pause=True)
+    follow_delay(scenario, 3, 0)
+    scenario.stream(200)
+    scenario.status_reads()
+
+
+def check_stop_twice(result):
+    require(result.kinds(0, 0) == ["forced", "forced"],
+            "carrier 0 needs the two forced switches of single writes")
+    requests = [event[1] for event in result.events(0, 0, "request")]
+    stops = [c.cycle for c in result.scenario.controls if c.op == OP_CLOCK_STOP]
+    require(len(requests) == 2 and requests[0] < stops[2] < stops[3] < requests[1],
+            "FORCE written twice with the clock stopped made a request")
+    status = [line.data for line in result.reads(0, ring.STATUS)]
+    require(not status[1] & 0x0040, "STATUS shows a request after FORCE written twice")
+    require(status[-4] & 0x0100 and status[-3] & 0x0100 and not status[-2] & 0x0100,
+            "CLEAR written twice cleared force_dropped, or CLEAR once did not")
+    require(result.cores[0].carriers[0].feeder.slips == 0, "SLIP written twice slipped")
+
+
 RUNS = {
     "workload": 101,
     "core_reset": 102,
@@ -1844,6 +2131,9 @@
     "overrun": 118,
     "qam_fade": 119,
     "mse_restart": 120,
+    "clock_stop": 121,
+    "stop_force": 122,
+    "stop_twice": 123,
 }
 
 
diff -ruN a/model/scenario.py b/model/scenario.py
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -7,11 +7,12 @@
 from dataclasses import dataclass
 
 from diveq import registers as ring
-from diveq.design import (CORE_PERIOD_PS, OP_CORE_ASSERT, OP_CORE_PULSE, OP_CORE_RELEASE,
-                          OP_END, OP_MARK, OP_READ, OP_RING_ASSERT, OP_RING_RELEASE,
-                          OP_TEST_MODE, OP_WINDOW_END, OP_WINDOW_START, OP_WRITE, PULSE_CLEAR,
-                          PULSE_LATE, RELEASE_EDGES, RING_PERIOD_PS, RING_PHASE_PS, Control,
-                          frame_start_edge, release_edge)
+from diveq.design import (CORE_PERIOD_PS, OP_CLOCK_STOP, OP_CORE_ASSERT, OP_CORE_PULSE,
+                          OP_CORE_RELEASE, OP_END, OP_MARK, OP_READ, OP_RING_ASSERT,
+                          OP_RING_RELEASE, OP_TEST_MODE, OP_WINDOW_END, OP_WINDOW_START,
+                          OP_WRITE, PHASES, PULSE_CLEAR, PULSE_LATE, RELEASE_EDGES,
+                          RING_PERIOD_PS, RING_PHASE_PS, Control, frame_start_edge,
+                          release_edge)
 from diveq.params import Parameters
 from stimulus import Branch, Impairment, SymbolSource
 
@@ -234,6 +235,21 @@
         self.delays[branch] = ring.top_write_value(ring.DESKEW0 + branch, value)
         return stamp
 
+    def clock_stop(self, stamp, writes=(), pause=False):
+        """core_clk stops after the edge of the stamp and the writes, stamped with
+        it, are sent while it is stopped. With pause, the writes count as those of
+        a pause. The core's copy is taken within 64 edges of the start."""
+        self.controls.append(Control(stamp, OP_CLOCK_STOP))
+        for hop, address, data in writes:
+            self.controls.append(Control(stamp, OP_WRITE, hop, address, data))
+        if writes:
+            self.last_frame = max(self.last_frame, stamp)
+            self.last_command[0] = max(self.last_command.get(0, -1000), stamp + PHASES)
+            if pause:
+                self.last_data_write = max(self.last_data_write, stamp)
+        self.cursor = max(self.cursor, stamp + 1)
+        return stamp
+
     def timed_write(self, hop, address, data):
         """STEP or EPOCH written in a pause, with the next stream placed so that its
         first symbol reaches the slice just after the register has changed."""
