diff -ruN a/tb/diveq_tb.sv b/tb/diveq_tb.sv
--- a/tb/diveq_tb.sv
+++ b/tb/diveq_tb.sv
@@ -23,6 +23,7 @@
   localparam int LOG_SIZE        = 16;
   localparam int RACE_LINES      = 64;
   localparam int END_LINES       = 1024;
+  localparam int STOP_LINES      = 4096;
 
   // cycles from a raced CLEAR to the swap it meets
   localparam int RACE_REACH      = 100;
@@ -45,6 +46,18 @@
   // synchronizer and the two reset register stages, so they may be dropped.
   localparam int RING_RELEASE    = 4;
 
+  // A stopped core clock starts again three ring edges after the last frame
+  // of the stop has left the ring. The last slice node drops its busy flag
+  // two ring edges after it takes word 3, and the clock must not start before
+  // the second ring edge after that.
+  localparam int RESTART_EDGES   = 3;
+  localparam int STOP_RING_MAX   = 200;
+
+  // A reset line of a stop waits for the ring to be idle and holds this many
+  // ring cycles before the next line, past the four edges at which a node
+  // still drops words after a release.
+  localparam int STOP_RESET_GAP  = 8;
+
   localparam real RING_HALF_NS   = 20.0;
   localparam real RING_OFFSET_NS = 3.3;
   localparam real PULSE_NS       = 1.0;
@@ -63,6 +76,7 @@
   localparam logic [3:0] OP_CORE_PULSE   = 4'd11;
   localparam logic [3:0] OP_READ_EITHER  = 4'd12;
   localparam logic [3:0] OP_RACE         = 4'd13;
+  localparam logic [3:0] OP_CLOCK_STOP   = 4'd14;
 
   localparam logic [7:0] FORCE_ADDRESS    = 8'h0D;
   localparam logic [7:0] CLEAR_ADDRESS    = 8'h0F;
@@ -72,9 +86,10 @@
   // Clocks
   // ==========================================================================
 
-  real  period_ns = 6.666;
-  logic core_clk  = 1'b0;
-  logic ring_clk  = 1'b0;
+  real  period_ns     = 6.666;
+  logic core_clk      = 1'b0;
+  logic ring_clk      = 1'b0;
+  bit   clock_stopped = 1'b0;
 
   // verilator lint_off ZERODLY
   initial begin
@@ -82,6 +97,10 @@
     forever begin
       #(period_ns / 2.0 * 1ns);
       core_clk = ~core_clk;
+      if (!core_clk && stop_due()) begin
+        hold_clock();
+        core_clk = 1'b1;
+      end
     end
   end
   // verilator lint_on ZERODLY
@@ -147,7 +166,7 @@
   // ==========================================================================
 
   string       test_name;
-  string       case_root = "tests/cases_2_0";
+  string       case_root;
   int          steps     = STEPS;
   string       case_path;
   logic [31:0] counts [4];
@@ -291,6 +310,12 @@
   bit          race_read [RACE_LINES];
   logic [15:0] race_value [RACE_LINES];
 
+  int stop_count    = 0;
+  int stop_index    = 0;
+  int stop_cycles [STOP_LINES];
+  int stop_ring_max = 0;
+  bit stop_line [CONTROL_LINES];
+
   // ==========================================================================
   // Ring side state
   // ==========================================================================
@@ -337,6 +362,37 @@
     end
   endtask
 
+  // The lines after a stop line in its cycle are worked through while the
+  // clock is stopped.
+  task automatic find_stops();
+    for (int i = 0; i < control_count; i++) begin
+      stop_line[i] = stop_count > 0 && control_cycle(i) == stop_cycles[stop_count - 1] &&
+                     control_op(i) != OP_CLOCK_STOP;
+      if (control_op(i) == OP_CLOCK_STOP) begin
+        if (stop_count == STOP_LINES ||
+            (stop_count > 0 && control_cycle(i) <= stop_cycles[stop_count - 1])) begin
+          fail($sformatf("clock stop of control line %0d repeats a cycle or overflows", i));
+          return;
+        end
+        stop_cycles[stop_count] = control_cycle(i);
+        stop_count++;
+      end
+    end
+  endtask
+
+  // The runs that release 2.1 changes or adds stand in their own folder, and
+  // every other run reads that of release 2.0.
+  function automatic string find_cases();
+    int handle;
+
+    handle = $fopen({"tests/cases_2_1/", test_name, "/count.hex"}, "r");
+    if (handle == 0) begin
+      return "tests/cases_2_0";
+    end
+    $fclose(handle);
+    return "tests/cases_2_1";
+  endfunction
+
   task automatic load_vectors();
     int last_stamp;
 
@@ -344,8 +400,10 @@
       fail("no run selected, +test=<name> is missing");
       return;
     end
-    void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("steps=%d", steps));
+    if (!$value$plusargs("cases=%s", case_root)) begin
+      case_root = find_cases();
+    end
     case_path = {case_root, "/", test_name, "/"};
 
     for (int i = 0; i < 4; i++) begin
@@ -377,6 +435,7 @@
     end
 
     find_races();
+    find_stops();
 
     last_stamp = 0;
     if (sample_count > 0) begin
@@ -387,9 +446,9 @@
     end
     watchdog_cycle = last_stamp + WATCHDOG_MARGIN;
 
-    $display("run %s: %0d samples, %0d control lines, %0d and %0d symbols, watchdog at cycle %0d",
+    $display("run %s: %0d samples, %0d control lines, %0d and %0d symbols, %s",
              test_name, sample_count, control_count, symbol_count[0], symbol_count[1],
-             watchdog_cycle);
+             $sformatf("watchdog at cycle %0d, from %s", watchdog_cycle, case_root));
   endtask
 
   // ==========================================================================
@@ -424,7 +483,7 @@
 
     line = control_lines[index];
     case (line[47:44])
-      OP_WRITE, OP_READ, OP_READ_EITHER, OP_RACE: begin
+      OP_WRITE, OP_READ, OP_READ_EITHER, OP_RACE, OP_CLOCK_STOP: begin
       end
 
       OP_CORE_ASSERT: begin
@@ -490,10 +549,9 @@
     endcase
   endtask
 
-  task automatic present_cycle(int stamp);
-    present_samples(stamp);
-
-    while (control_index < control_count && control_cycle(control_index) <= stamp) begin
+  task automatic present_controls(int stamp);
+    while (control_index < control_count && control_cycle(control_index) <= stamp &&
+           !stop_line[control_index]) begin
       if (control_cycle(control_index) < stamp) begin
         fail($sformatf("control.hex line %0d is out of order", control_index));
         return;
@@ -503,6 +561,11 @@
     end
   endtask
 
+  task automatic present_cycle(int stamp);
+    present_samples(stamp);
+    present_controls(stamp);
+  endtask
+
   // ==========================================================================
   // Soft symbols
   // ==========================================================================
@@ -785,6 +848,10 @@
       fail("a core reset pulse never fired");
       return;
     end
+    if (stop_index != stop_count) begin
+      fail($sformatf("core_clk stopped %0d times of %0d", stop_index, stop_count));
+      return;
+    end
     if (window_open || (window_closed && window_end <= window_start)) begin
       fail("the rate window is not closed or is empty");
       return;
@@ -809,6 +876,10 @@
     if (mark_count > 0) begin
       $display("FIGURE switch_cycles_max %0d", switch_cycles_max);
     end
+    if (stop_count > 0) begin
+      $display("core_clk stopped %0d times, for at most %0d ring cycles", stop_count,
+               stop_ring_max);
+    end
     check_races();
     if (finished) begin
       return;
@@ -888,6 +959,69 @@
   end
 
   // ==========================================================================
+  // Clock stops
+  // ==========================================================================
+
+  function automatic bit stop_due();
+    return running && stop_index < stop_count && cycle == stop_cycles[stop_index];
+  endfunction
+
+  task automatic wait_ring(ref int ring_cycles, input int edges);
+    repeat (edges) begin
+      @(posedge ring_clk);
+      ring_cycles++;
+      if (ring_cycles > STOP_RING_MAX) begin
+        fail($sformatf("core_clk stopped at cycle %0d waits on the ring", cycle));
+        return;
+      end
+    end
+  endtask
+
+  // The clock stays low after the edge of the stop's cycle while the lines of
+  // the stop are worked through in order and until their frames have left
+  // the ring. A reset line waits for the frames before it and acts in the
+  // middle of a ring cycle. The clock starts a whole number of ring periods
+  // later than it would have run on, so the ring edges keep their place
+  // against the core edges that follow, as the vector files assume. The next
+  // cycle's lines are presented half a period before the start.
+  task automatic hold_clock();
+    int  ring_cycles;
+    real restart_ns;
+
+    clock_stopped = 1'b1;
+    ring_cycles   = 0;
+    while (!finished && control_index < control_count && stop_line[control_index]) begin
+      if (!ring_op(control_op(control_index))) begin
+        do begin
+          wait_ring(ring_cycles, 1);
+        end while (!finished && (ring_index < control_index || frame_active ||
+                                 frames_finished != frames_started));
+        #(RING_HALF_NS / 2.0 * 1ns);
+        execute_control(control_index);
+        wait_ring(ring_cycles, STOP_RESET_GAP);
+      end
+      control_index++;
+    end
+    do begin
+      wait_ring(ring_cycles, 1);
+    end while (!finished && !ring_idle());
+    wait_ring(ring_cycles, RESTART_EDGES);
+
+    restart_ns = edge_time_ns + period_ns;
+    while (restart_ns < $realtime / 1ns + period_ns / 2.0) begin
+      restart_ns += 2.0 * RING_HALF_NS;
+    end
+    #((restart_ns - period_ns / 2.0 - $realtime / 1ns) * 1ns);
+    present_controls(cycle + 1);
+    #(period_ns / 2.0 * 1ns);
+    if (ring_cycles > stop_ring_max) begin
+      stop_ring_max = ring_cycles;
+    end
+    stop_index++;
+    clock_stopped = 1'b0;
+  endtask
+
+  // ==========================================================================
   // Ring edges
   // ==========================================================================
 
@@ -985,6 +1119,9 @@
     if (control_cycle(id) <= cycle) begin
       return 1'b1;
     end
+    if (clock_stopped) begin
+      return 1'b0;
+    end
     edge_ns = edge_time_ns + real'(control_cycle(id) - cycle) * period_ns;
     return edge_ns < $realtime / 1ns + RING_HALF_NS;
   endfunction
@@ -1117,10 +1254,12 @@
       return;
     end
 
-    while (ring_index < control_count && !ring_op(control_op(ring_index))) begin
+    while (ring_index < control_count && !ring_op(control_op(ring_index)) &&
+           !(stop_line[ring_index] && ring_index >= control_index)) begin
       ring_index++;
     end
-    if (running && ring_index < control_count && frame_due(ring_index)) begin
+    if (running && ring_index < control_count && ring_op(control_op(ring_index)) &&
+        frame_due(ring_index)) begin
       if (control_lines[ring_index][43] != 1'b0) begin
         fail({frame_name(ring_index), " has a hop beyond the header's field"});
         return;
diff -ruN a/tb/rtl_checks.sv b/tb/rtl_checks.sv
--- a/tb/rtl_checks.sv
+++ b/tb/rtl_checks.sv
@@ -114,47 +114,199 @@
 // Configuration copy
 // ============================================================================
 
-// The core clocks its copy only in the first cycle after the synchronized
-// busy flag falls. In every later cycle with the flag still low, the copy
-// must hold the ring's registers. A core clock that stops during a ring
-// write, or three core periods longer than one ring period, can break this.
+// The copy holds the ring's registers in every cycle with the synchronized
+// busy flag and the pending flag low, and never changes at an edge that
+// closes a cycle with the flag shown. After a stop seen with the flag low it
+// keeps its value up to its edge after the start: the refresh at edge
+// ((24 - p) mod 64) + 1, edge 3 after a command toggle written in the stop,
+// or edge 1 if the fall was seen but not loaded. A start is an edge more than
+// one and a half periods after the last. Every toggle that changed across a
+// stop arrives at edge 2, all in one cycle. After a core reset the flag is
+// shown at the fifth and sixth edge after the release of the reset port, and
+// with the ring's flag low it falls so that the copy loads at the seventh.
 module config_check #(
-    parameter int BITS = 100
+    parameter int BITS     = 100,
+    parameter int COMMANDS = 5
 ) (
-    input logic            clk,
-    input logic            rst_n,
-    input logic            busy_sync,
-    input logic            pending,
-    input logic [BITS-1:0] config_core,
-    input logic [BITS-1:0] config_ring
+    input logic                clk,
+    input logic                rst_n,
+    input logic                busy_raw,
+    input logic                busy_sync,
+    input logic                pending,
+    input logic [5:0]          phase,
+    input logic [COMMANDS-1:0] command_toggle,
+    input logic [COMMANDS-1:0] toggle_sync,
+    input logic [COMMANDS-1:0] toggle_late,
+    input logic [BITS-1:0]     config_core,
+    input logic [BITS-1:0]     config_ring
 );
 
-    int checked;
-    int errors;
+    localparam int PHASES        = 64;
+    localparam int REFRESH_PHASE = 24;
+    localparam int TOGGLE_EDGE   = 3;
+    localparam int LOAD_EDGE     = 1;
+    localparam int ARRIVAL_EDGE  = 2;
+
+    // The logic leaves reset at the fourth edge after the port's release. The
+    // flag is shown at the next two edges, and the copy loads at the third.
+    localparam int RESET_EDGES   = 4;
+    localparam int SHOWN_EDGES   = 2;
+    localparam int FALL_EDGE     = 3;
+
+    int                  checked;
+    int                  errors;
+    int                  starts;
+    int                  timed;
+    logic [63:0]         refresh_phases = '0;
+    real                 last_ns   = -1.0;
+    real                 period_ns = 0.0;
+    int                  after_start;
+    int                  copy_edge = 0;
+    logic [BITS-1:0]     held;
+    logic [BITS-1:0]     ring_before;
+    logic [BITS-1:0]     core_before;
+    logic                busy_before = 1'b0;
+    logic [COMMANDS-1:0] toggles_before;
+    logic [COMMANDS-1:0] arriving;
+    int                  toggle_edge = 0;
+    int                  arrivals;
+    int                  out_of_reset = 0;
+    logic                raw_seen;
+    int                  resets_timed;
+
+    task automatic report(string message);
+        errors++;
+        if (errors <= 3) begin
+            $display("CHECK ERROR config %m at %0.3f ns: %s", $realtime / 1ns, message);
+        end
+    endtask
 
     always @(posedge clk) begin
-        if (rst_n === 1'b1) begin
+        real                 now;
+        logic [COMMANDS-1:0] arrived;
+
+        now = $realtime / 1ns;
+        if (rst_n !== 1'b1) begin
+            copy_edge    = 0;
+            toggle_edge  = 0;
+            busy_before  = 1'b0;
+            out_of_reset = 0;
+            raw_seen     = 1'b0;
+        end else begin
+            // edges after a core reset
+            if (out_of_reset <= FALL_EDGE) begin
+                out_of_reset++;
+            end
+            if (out_of_reset <= SHOWN_EDGES) begin
+                raw_seen = raw_seen || busy_raw !== 1'b0;
+                if (busy_sync !== 1'b1) begin
+                    report($sformatf("flag not shown at edge %0d after the release",
+                                     RESET_EDGES + out_of_reset));
+                end
+            end else if (out_of_reset == FALL_EDGE && !raw_seen) begin
+                if (busy_sync !== 1'b0 || pending !== 1'b1) begin
+                    report($sformatf("flag %b and pending %b at edge %0d after the release",
+                                     busy_sync, pending, RESET_EDGES + FALL_EDGE));
+                end
+                resets_timed++;
+            end
+
+            if (busy_before === 1'b1 && config_core !== core_before) begin
+                report($sformatf("copy changed at an edge with the flag shown: %h, before %h",
+                                 config_core, core_before));
+            end
+
+            // start after a stop, which may have come at the edge of a copy
+            if (period_ns > 0.0 && now - last_ns > 1.5 * period_ns) begin
+                starts++;
+                if (copy_edge != 0 && after_start > copy_edge && config_core !== ring_before) begin
+                    report($sformatf("copy not taken at edge %0d before the stop: %h, ring %h",
+                                     copy_edge, config_core, ring_before));
+                end else if (copy_edge != 0 && after_start <= copy_edge && config_core !== held) begin
+                    report($sformatf("copy changed before edge %0d, before the stop: %h, held %h",
+                                     copy_edge, config_core, held));
+                end
+                copy_edge = 0;
+                arriving  = command_toggle ^ toggles_before;
+                if (arriving != '0) begin
+                    toggle_edge = 1;
+                end
+                if (busy_sync === 1'b0) begin
+                    copy_edge = (REFRESH_PHASE - int'(phase) + PHASES) % PHASES + 1;
+                    if (command_toggle !== toggles_before && copy_edge > TOGGLE_EDGE) begin
+                        copy_edge = TOGGLE_EDGE;
+                    end
+                    if (pending === 1'b1) begin
+                        copy_edge = LOAD_EDGE;
+                    end
+                    held = config_core;
+                    after_start = 1;
+                    if (config_core !== config_ring) begin
+                        timed++;
+                        if (copy_edge == (REFRESH_PHASE - int'(phase) + PHASES) % PHASES + 1) begin
+                            refresh_phases[phase] = 1'b1;
+                        end
+                    end
+                end
+            end
+
+            // toggles that changed across the stop arrive together at edge 2
+            if (toggle_edge != 0) begin
+                arrived = (toggle_sync ^ toggle_late) & arriving;
+                if (toggle_edge <= ARRIVAL_EDGE && arrived != '0) begin
+                    report($sformatf("toggles %b arrive at edge %0d after the start", arrived,
+                                     toggle_edge - 1));
+                end else if (toggle_edge > ARRIVAL_EDGE && arrived !== arriving) begin
+                    report($sformatf("toggles %b changed in the stop, %b arrive at edge %0d",
+                                     arriving, arrived, ARRIVAL_EDGE));
+                end else if (toggle_edge > ARRIVAL_EDGE) begin
+                    arrivals += $countones(arriving);
+                end
+                toggle_edge = (toggle_edge > ARRIVAL_EDGE) ? 0 : toggle_edge + 1;
+            end
+
             if ($isunknown({busy_sync, pending})) begin
-                errors++;
-                if (errors <= 3) begin
-                    $display("CHECK ERROR config %m at %0.3f ns: busy flag %b, pending %b",
-                             $realtime / 1ns, busy_sync, pending);
+                report($sformatf("busy flag %b, pending %b", busy_sync, pending));
+            end else if (copy_edge != 0 && busy_sync) begin
+                copy_edge = 0;
+            end else if (copy_edge != 0 && after_start <= copy_edge) begin
+                if (config_core !== held) begin
+                    report($sformatf("copy changed before edge %0d after the start: %h, held %h",
+                                     copy_edge, config_core, held));
                 end
+                after_start++;
+                checked++;
+            end else if (copy_edge != 0) begin
+                if (config_core !== config_ring) begin
+                    report($sformatf("copy not taken at edge %0d after the start: %h, ring %h",
+                                     copy_edge, config_core, config_ring));
+                end
+                copy_edge = 0;
+                checked++;
             end else if (!busy_sync && !pending) begin
                 if (config_core !== config_ring) begin
-                    errors++;
-                    if (errors <= 3) begin
-                        $display("CHECK ERROR config %m at %0.3f ns: copy %h, ring %h",
-                                 $realtime / 1ns, config_core, config_ring);
-                    end
+                    report($sformatf("copy %h, ring %h", config_core, config_ring));
                 end
                 checked++;
             end
         end
+        if (last_ns >= 0.0 && (period_ns == 0.0 || now - last_ns < period_ns)) begin
+            period_ns = now - last_ns;
+        end
+        last_ns        = now;
+        toggles_before = command_toggle;
+        ring_before    = config_ring;
+        core_before    = config_core;
+        if (rst_n === 1'b1) begin
+            busy_before = busy_sync;
+        end
     end
 
     final begin
-        $display("CHECK config %m: %0d cycles checked, %0d errors", checked, errors);
+        $display("CHECK config %m: %0d cycles checked, %0d starts, %0d copies timed, %0d of them %s",
+                 checked, starts, timed, $countones(refresh_phases),
+                 $sformatf("phases of the refresh, %0d toggles arrived, %0d %s, %0d errors",
+                           arrivals, resets_timed, "releases timed", errors));
         if (errors != 0) begin
             $display("CHECK FAIL config");
         end else if (checked != 0) begin
@@ -263,13 +415,18 @@
     .arrive   (arrive)
 );
 
-bind top_core_bridge config_check #(.BITS(CONFIG_BITS)) u_config_check (
-    .clk         (core_clk),
-    .rst_n       (core_rst_n),
-    .busy_sync   (config_busy_sync),
-    .pending     (config_pending),
-    .config_core (config_core),
-    .config_ring (config_ring)
+bind top_core_bridge config_check #(.BITS(CONFIG_BITS), .COMMANDS(COMMANDS)) u_config_check (
+    .clk            (core_clk),
+    .rst_n          (core_rst_n),
+    .busy_raw       (config_busy),
+    .busy_sync      (config_busy_sync),
+    .pending        (config_pending),
+    .phase          (phase),
+    .command_toggle (command_toggle),
+    .toggle_sync    (toggle_sync),
+    .toggle_late    (toggle_late),
+    .config_core    (config_core),
+    .config_ring    (config_ring)
 );
 
 bind slice_lms sign_check #(.BITS($bits(sign_count))) u_sign_check (
