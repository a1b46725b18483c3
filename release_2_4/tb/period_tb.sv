// ============================================================================
// period_tb.sv : configuration copies swept across ring writes
// ============================================================================

module period_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  SLICES         = 4;
  localparam int  TARGETS        = SLICES + 1;
  localparam int  REFRESH_PHASE  = 24;
  localparam int  OFFSETS        = 32;
  localparam int  TOP_EDGES      = 4;
  localparam int  RESET_CYCLES   = 8;
  localparam int  TORN_VALUES    = 8;
  localparam real RING_HALF_NS   = 20.0;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_OFFSET_NS = 3.3;
  localparam real WINDOW_NS      = 6.666;
  localparam real HELD_NS        = 60.0;
  localparam real SETTLE_NS      = 2000.0;
  localparam real TOLERANCE_NS   = 0.001;

  // Search for a torn copy: the reference edge at which the copy first
  // holds a changed value is bisected between two offsets, and the edges
  // after it are swept in fine steps. The core clock reaches the flip-flops
  // later than the ring clock, so an edge that comes with the flag's rise at
  // the ports can already take the flag. The search therefore ends 5 ns
  // before two periods of 25 ns, where the edge before the reference edge
  // nears word 2.
  localparam real SEARCH_FIRST_NS = 30.0;
  localparam real SEARCH_LAST_NS  = 45.0;
  localparam real FINE_STEP_NS    = 0.01;
  localparam real FINE_SPAN_NS    = 0.3;

  localparam logic [7:0] DESKEW2_ADDRESS = 8'h06;
  localparam logic [7:0] EPOCH_ADDRESS   = 8'h02;

  // Target 0 is the top's node and target b + 1 the node of u_slice<b>, which
  // is also the hop of a frame to it.
  function automatic string target_name(int target);
    return (target == 0) ? "top" : $sformatf("u_slice%0d", target - 1);
  endfunction

  // ==========================================================================
  // Options
  // ==========================================================================

  real   period_ns    = 13.3;
  int    sync_late    = 1;
  string expect_kind  = "hold";
  int    target_mask  = (1 << TARGETS) - 1;
  int    search       = 0;
  int    torn_mask    = 0;
  string sdf_top      = "";
  string sdf_slice    = "";

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Ring edge r (from 1) is at RING_OFFSET_NS + 40 (r - 1).
  logic ring_clk   = 1'b0;
  int   ring_edges = 0;

  initial begin
    #(RING_OFFSET_NS * 1ns);
    forever begin
      ring_edges++;
      ring_clk = 1'b1;
      #(RING_HALF_NS * 1ns);
      ring_clk = 1'b0;
      #(RING_HALF_NS * 1ns);
    end
  end

  function automatic real ring_edge_ns(int edge_number);
    return RING_OFFSET_NS + RING_PERIOD_NS * real'(edge_number - 1);
  endfunction

  // The low phase after rising edge number stretch_edge is longer by
  // stretch_ns, which moves every later edge against the ring clock. Rising
  // edge e (from 0) is at edge_ns[e].
  logic core_clk     = 1'b0;
  int   core_edges   = 0;
  int   stretch_edge = -1;
  real  stretch_ns   = 0.0;
  real  edge_ns [$];

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(1.0ns);
    forever begin
      edge_ns.push_back($realtime / 1ns);
      core_edges++;
      core_clk = 1'b1;
      #(period_ns / 2.0 * 1ns);
      core_clk = 1'b0;
      if (core_edges == stretch_edge) begin
        #(stretch_ns * 1ns);
      end
      #(period_ns / 2.0 * 1ns);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_rst_n      = 1'b0;
  logic        ring_rst_n      = 1'b0;
  logic [7:0]  ring_word       = '0;
  logic        ring_word_valid = 1'b0;
  logic [31:0] sym0_data;
  logic        sym0_valid;
  logic [31:0] sym1_data;
  logic        sym1_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [4:0]  scan_out;

  diveq_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp0_data      (20'd0),
    .smp0_valid     (1'b0),
    .smp1_data      (20'd0),
    .smp1_valid     (1'b0),
    .smp2_data      (20'd0),
    .smp2_valid     (1'b0),
    .smp3_data      (20'd0),
    .smp3_valid     (1'b0),
    .sym0_data      (sym0_data),
    .sym0_valid     (sym0_valid),
    .sym1_data      (sym1_data),
    .sym1_valid     (sym1_valid),
    .ring_in_data   (ring_word),
    .ring_in_valid  (ring_word_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (5'b00000),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Observed state
  // ==========================================================================

  // phase is the bridge's phase count, and copy[t] the copied field that a
  // write to target t changes (DESKEW2 in the top, EPOCH in a slice).
  logic [5:0]  phase;
  logic [11:0] copy [TARGETS];

`ifdef PERIOD_NETLIST

  // A flip-flop whose reset value is 1 can hold the complement, so each bit
  // is read at its cell's output and its sense is taken from the reset state.
  `define EPOCH_Q(S) {S.\u_crossing.config_copy[32]$_DFFE_PN0P_ .Q, S.\u_crossing.config_copy[31]$_DFFE_PN0P_ .Q, \
                      S.\u_crossing.config_copy[30]$_DFFE_PN0P_ .Q, S.\u_crossing.config_copy[29]$_DFFE_PN1P_ .Q, \
                      S.\u_crossing.config_copy[28]$_DFFE_PN0P_ .Q, S.\u_crossing.config_copy[27]$_DFFE_PN0P_ .Q, \
                      S.\u_crossing.config_copy[26]$_DFFE_PN0P_ .Q, S.\u_crossing.config_copy[25]$_DFFE_PN0P_ .Q, \
                      S.\u_crossing.config_copy[24]$_DFFE_PN0P_ .Q, S.\u_crossing.config_copy[23]$_DFFE_PN0P_ .Q, \
                      S.\u_crossing.config_copy[22]$_DFFE_PN0P_ .Q, S.\u_crossing.config_copy[21]$_DFFE_PN0P_ .Q}

  logic [5:0]  phase_q;
  logic [5:0]  phase_sense = '0;
  logic [11:0] copy_q [TARGETS];
  logic [11:0] copy_sense [TARGETS];

  assign phase_q = {dut.\u_core_bridge.phase[5]$_DFF_PP0_ .Q, dut.\u_core_bridge.phase[4]$_DFF_PP0_ .Q,
                    dut.\u_core_bridge.phase[3]$_DFF_PP0_ .Q, dut.\u_core_bridge.phase[2]$_DFF_PP0_ .Q,
                    dut.\u_core_bridge.phase[1]$_DFF_PP0_ .Q, dut.\u_core_bridge.phase[0]$_DFF_PP0_ .Q};
  assign copy_q[0] = {3'b000,
                      dut.\u_core_bridge.config_core[86]$_DFFE_PP0P_ .Q, dut.\u_core_bridge.config_core[85]$_DFFE_PP0P_ .Q,
                      dut.\u_core_bridge.config_core[84]$_DFFE_PP0P_ .Q, dut.\u_core_bridge.config_core[83]$_DFFE_PP0P_ .Q,
                      dut.\u_core_bridge.config_core[82]$_DFFE_PP0P_ .Q, dut.\u_core_bridge.config_core[81]$_DFFE_PP0P_ .Q,
                      dut.\u_core_bridge.config_core[80]$_DFFE_PP0P_ .Q, dut.\u_core_bridge.config_core[79]$_DFFE_PP0P_ .Q,
                      dut.\u_core_bridge.config_core[78]$_DFFE_PP0P_ .Q};
  assign copy_q[1] = `EPOCH_Q(dut.u_slice0);
  assign copy_q[2] = `EPOCH_Q(dut.u_slice1);
  assign copy_q[3] = `EPOCH_Q(dut.u_slice2);
  assign copy_q[4] = `EPOCH_Q(dut.u_slice3);

  assign phase = phase_q ^ phase_sense;
  for (genvar t = 0; t < TARGETS; t++) begin : g_copy
    assign copy[t] = copy_q[t] ^ copy_sense[t];
  end

  // reset values: phase 0, DESKEW2 0, EPOCH 256
  task automatic take_senses();
    phase_sense   = phase_q;
    copy_sense[0] = copy_q[0];
    for (int t = 1; t < TARGETS; t++) begin
      copy_sense[t] = copy_q[t] ^ 12'd256;
    end
  endtask

  // The top's delays, and the slice's in each instance
  initial begin
    void'($value$plusargs("sdf_top=%s", sdf_top));
    void'($value$plusargs("sdf_slice=%s", sdf_slice));
    if (sdf_top != "") begin
      $sdf_annotate(sdf_top, dut, , , "MAXIMUM");
    end
    if (sdf_slice != "") begin
      $sdf_annotate(sdf_slice, dut.u_slice0, , , "MAXIMUM");
      $sdf_annotate(sdf_slice, dut.u_slice1, , , "MAXIMUM");
      $sdf_annotate(sdf_slice, dut.u_slice2, , , "MAXIMUM");
      $sdf_annotate(sdf_slice, dut.u_slice3, , , "MAXIMUM");
    end
  end

`else

  assign phase   = dut.u_core_bridge.phase;
  assign copy[0] = {3'b000, dut.u_core_bridge.config_core[86:78]};
  assign copy[1] = dut.u_slice0.u_crossing.config_copy.epoch_length;
  assign copy[2] = dut.u_slice1.u_crossing.config_copy.epoch_length;
  assign copy[3] = dut.u_slice2.u_crossing.config_copy.epoch_length;
  assign copy[4] = dut.u_slice3.u_crossing.config_copy.epoch_length;

  task automatic take_senses();
  endtask

  // Checker counts
  function automatic int checker_errors(int target);
    case (target)
      0:       return dut.u_core_bridge.u_copy_timing_check.errors;
      1:       return dut.u_slice0.u_crossing.u_copy_timing_check.errors;
      2:       return dut.u_slice1.u_crossing.u_copy_timing_check.errors;
      3:       return dut.u_slice2.u_crossing.u_copy_timing_check.errors;
      default: return dut.u_slice3.u_crossing.u_copy_timing_check.errors;
    endcase
  endfunction

  function automatic bit checker_ran(int target);
    case (target)
      0:       return dut.u_core_bridge.u_copy_timing_check.copies != 0 &&
                      dut.u_core_bridge.u_copy_timing_check.changes != 0;
      1:       return dut.u_slice0.u_crossing.u_copy_timing_check.copies != 0 &&
                      dut.u_slice0.u_crossing.u_copy_timing_check.changes != 0;
      2:       return dut.u_slice1.u_crossing.u_copy_timing_check.copies != 0 &&
                      dut.u_slice1.u_crossing.u_copy_timing_check.changes != 0;
      3:       return dut.u_slice2.u_crossing.u_copy_timing_check.copies != 0 &&
                      dut.u_slice2.u_crossing.u_copy_timing_check.changes != 0;
      default: return dut.u_slice3.u_crossing.u_copy_timing_check.copies != 0 &&
                      dut.u_slice3.u_crossing.u_copy_timing_check.changes != 0;
    endcase
  endfunction

  // Late synchronizer
  // The first stage of each busy synchronizer takes the flag one core edge
  // late, as a stage that resolves a change to its old value does, so the
  // synchronizer shows a rise at the third core edge after it. A force on a
  // synchronizer's input also holds the port nets above it, so the flags are
  // taken at the ring nodes' registers.
  logic [TARGETS-1:0] late_flag = '1;

  always @(posedge core_clk) begin
    late_flag[0] <= dut.u_ring_node.config_busy;
    late_flag[1] <= dut.u_slice0.u_ring_node.config_busy;
    late_flag[2] <= dut.u_slice1.u_ring_node.config_busy;
    late_flag[3] <= dut.u_slice2.u_ring_node.config_busy;
    late_flag[4] <= dut.u_slice3.u_ring_node.config_busy;
  end

  task automatic force_late_flags();
    force dut.u_core_bridge.u_config_busy_sync.data_in = late_flag[0];
    force dut.u_slice0.u_crossing.u_busy_sync.data_in  = late_flag[1];
    force dut.u_slice1.u_crossing.u_busy_sync.data_in  = late_flag[2];
    force dut.u_slice2.u_crossing.u_busy_sync.data_in  = late_flag[3];
    force dut.u_slice3.u_crossing.u_busy_sync.data_in  = late_flag[4];
  endtask

`endif

  // Phase that each rising edge closes, read in the low phase before it
  int closing_phase [$];

  always @(negedge core_clk) begin
    while (closing_phase.size() < core_edges) begin
      closing_phase.push_back(-1);
    end
    closing_phase.push_back($isunknown(phase) ? -1 : int'(phase));
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int errors = 0;

  task automatic error(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0.3f ns: %s", $realtime / 1ns, message);
    end
  endtask

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  // Word 0 of a write enters the ring at ring edge frame_edge, so the node at
  // hop h takes word w at ring edge frame_edge + w + h.
  int         frame_edge = -1;
  logic [7:0] frame_words [4];

  task automatic schedule_write(int edge_number, int hop, logic [7:0] address, logic [15:0] value);
    frame_edge     = edge_number;
    frame_words[0] = {1'b0, 1'b1, 3'b000, 3'(hop)};
    frame_words[1] = address;
    frame_words[2] = value[15:8];
    frame_words[3] = value[7:0];
  endtask

  always @(negedge ring_clk) begin
    int word;

    word = ring_edges + 1 - frame_edge;
    if (frame_edge > 0 && word >= 0 && word < 4) begin
      ring_word_valid = 1'b1;
      ring_word       = frame_words[word];
    end else begin
      ring_word_valid = 1'b0;
      ring_word       = 8'h00;
    end
  end

  // ==========================================================================
  // Trials
  // ==========================================================================

  // A trial writes one target and puts its reference edge offset_ns after
  // the ring edge at which the target takes word 2 and raises its flag. The
  // reference edge of the top is a refresh edge, one that closes a cycle
  // with the phase count at 24. Any edge serves for a slice, which copies in
  // every cycle with the flag low.
  typedef struct {
    int  target;
    real offset_ns;
  } trial_t;

  // What the copy holds from the last edge with the flag low until the load
  typedef enum {HELD_OLD, HELD_NEW, HELD_TORN} held_t;

  trial_t trials [$];

  int  trial_count [TARGETS];
  int  predicted_count [TARGETS];
  int  observed_count [TARGETS];
  int  torn_count [TARGETS];
  real torn_first_ns [TARGETS];
  real torn_last_ns [TARGETS];
  real latest_low_ns [TARGETS];
  int  value [TARGETS];
  int  torn_values [TARGETS][$];

  // Reference edges at OFFSETS points of a core period, and for the top at
  // each of the first TOP_EDGES edges after the flag rises.
  task automatic plan_trials();
    for (int t = 0; t < TARGETS; t++) begin
      if (target_mask[t]) begin
        for (int k = 1; k <= ((t == 0) ? TOP_EDGES : 1); k++) begin
          for (int i = 0; i < OFFSETS; i++) begin
            trials.push_back('{t, period_ns * (real'(k - 1) + (real'(i) + 0.5) / real'(OFFSETS))});
          end
        end
      end
    end
  endtask

  // DESKEW2 and EPOCH alternate between 255 and 256.
  function automatic int next_value(int target);
    if (target == 0) begin
      return (value[target] == 256) ? 255 : 256;
    end
    return (value[target] == 255) ? 256 : 255;
  endfunction

  function automatic int first_edge_after(real time_ns);
    int e;

    e = edge_ns.size();
    while (e > 0 && edge_ns[e - 1] > time_ns + TOLERANCE_NS) begin
      e--;
    end
    return (e < edge_ns.size()) ? e : -1;
  endfunction

  function automatic void note_torn(int target, int taken, real offset_ns);
    bit seen;

    seen = 1'b0;
    for (int i = 0; i < torn_values[target].size(); i++) begin
      seen |= (torn_values[target][i] == taken);
    end
    if (!seen && torn_values[target].size() < TORN_VALUES) begin
      torn_values[target].push_back(taken);
    end
    if (torn_count[target] == 0 || offset_ns < torn_first_ns[target]) begin
      torn_first_ns[target] = offset_ns;
    end
    if (torn_count[target] == 0 || offset_ns > torn_last_ns[target]) begin
      torn_last_ns[target] = offset_ns;
    end
  endfunction

  task automatic run_trial(trial_t trial, output held_t held);
    int  c;
    real t1;
    int  p;
    int  n;
    int  word2_edge;
    real base;
    real word2_ns;
    real change_ns;
    real end_ns;
    real stretch;
    int  old_value;
    int  new_value;
    int  errors_before [TARGETS];
    int  first;
    int  last_low;
    int  predicted;
    int  observed;
    bit  torn;

    // Placement
    // Edge c is the next rising edge, and the stretch after it sets the
    // phase of every later edge, so the reference edge c + n lands at the
    // offset from a ring edge. Word 0 must still be ahead, and the stretch
    // must end before the flag rises.
    @(negedge core_clk);
    c  = core_edges;
    t1 = $realtime / 1ns + period_ns / 2.0;
    p  = $isunknown(phase) ? 0 : int'(phase);
    n  = (trial.target == 0) ? (REFRESH_PHASE - p + 64) % 64 : 1;
    if (n == 0) begin
      n = 64;
    end
    forever begin
      base       = t1 + real'(n) * period_ns - trial.offset_ns;
      word2_edge = int'($ceil((base - RING_OFFSET_NS) / RING_PERIOD_NS)) + 1;
      word2_ns   = ring_edge_ns(word2_edge);
      stretch    = word2_ns - base;
      if (ring_edge_ns(word2_edge - 2 - trial.target) - RING_HALF_NS > $realtime / 1ns + RING_PERIOD_NS &&
          t1 + period_ns + stretch < word2_ns - TOLERANCE_NS) begin
        break;
      end
      n += (trial.target == 0) ? 64 : 1;
    end
    stretch_ns   = stretch;
    stretch_edge = c + 1;

    old_value = value[trial.target];
    new_value = next_value(trial.target);
    schedule_write(word2_edge - 2 - trial.target, trial.target,
                   (trial.target == 0) ? DESKEW2_ADDRESS : EPOCH_ADDRESS, 16'(new_value));
    value[trial.target] = new_value;

`ifndef PERIOD_NETLIST
    for (int t = 0; t < TARGETS; t++) begin
      errors_before[t] = checker_errors(t);
    end
`endif

    // Copy from the change until the write has settled
    // The flag falls two ring cycles after the change and the load follows
    // within five core edges. Until the flag falls the copy holds what the
    // last edge with the flag low took.
    change_ns = word2_ns + RING_PERIOD_NS;
    end_ns    = change_ns + 3.0 * RING_PERIOD_NS + 6.0 * period_ns;
    torn      = 1'b0;
    held      = HELD_OLD;
    while ($realtime / 1ns < end_ns) begin
      @(negedge core_clk);
      if ($realtime / 1ns > change_ns && copy[trial.target] !== 12'(old_value) &&
          copy[trial.target] !== 12'(new_value)) begin
        if (!torn) begin
          $display("torn: %s %0d -> %0d copied as %0d at %0.3f ns, reference edge %0.3f ns after word 2",
                   target_name(trial.target), old_value, new_value, copy[trial.target],
                   $realtime / 1ns, trial.offset_ns);
          note_torn(trial.target, int'(copy[trial.target]), trial.offset_ns);
        end
        torn = 1'b1;
      end
      if ($realtime / 1ns < change_ns + HELD_NS) begin
        held = torn ? HELD_TORN : (copy[trial.target] === 12'(new_value)) ? HELD_NEW : HELD_OLD;
      end
    end
    frame_edge = -1;

    if (copy[trial.target] !== 12'(new_value)) begin
      error($sformatf("%s holds %0d after the write of %0d", target_name(trial.target),
                      copy[trial.target], new_value));
    end

    // Expected copies in the window
    // The copies with the flag low come at the first 2 + sync_late edges
    // after the flag rises, and one within the window after the change
    // breaks the rule. Times are those of the clock ports.
    first     = first_edge_after(word2_ns);
    last_low  = -1;
    predicted = 0;
    for (int e = first; first >= 0 && e < first + 2 + sync_late; e++) begin
      if (trial.target != 0 || closing_phase[e] == REFRESH_PHASE) begin
        last_low = e;
        if (edge_ns[e] > change_ns - TOLERANCE_NS && edge_ns[e] < change_ns + WINDOW_NS) begin
          predicted++;
        end
      end
    end
    if (last_low >= 0 && edge_ns[last_low] - change_ns > latest_low_ns[trial.target]) begin
      latest_low_ns[trial.target] = edge_ns[last_low] - change_ns;
    end

    observed = 0;
`ifndef PERIOD_NETLIST
    for (int t = 0; t < TARGETS; t++) begin
      if (t == trial.target) begin
        observed = checker_errors(t) - errors_before[t];
      end else if (checker_errors(t) != errors_before[t]) begin
        error($sformatf("the checker of %s fired on a write to %s", target_name(t),
                        target_name(trial.target)));
      end
    end
    if (observed != predicted) begin
      error($sformatf("%s at an offset of %0.3f ns: %0d copies in the window expected, the checker found %0d",
                      target_name(trial.target), trial.offset_ns, predicted, observed));
    end
`endif

    trial_count[trial.target]++;
    predicted_count[trial.target] += int'(predicted != 0);
    observed_count[trial.target]  += int'(observed != 0);
    torn_count[trial.target]      += int'(torn);
  endtask

  task automatic search_torn();
    held_t held;
    real   early;
    real   late;
    real   middle;
    real   offset;

    for (int t = 0; t < TARGETS; t++) begin
      if (!target_mask[t]) begin
        continue;
      end
      early = SEARCH_FIRST_NS;
      late  = SEARCH_LAST_NS;
      run_trial('{t, late}, held);
      if (held == HELD_OLD) begin
        $display("search: %s held the old value with the reference edge %0.3f ns after word 2",
                 target_name(t), late);
        continue;
      end
      run_trial('{t, early}, held);
      if (held != HELD_OLD) begin
        error($sformatf("%s held a changed value with the reference edge %0.3f ns after word 2",
                        target_name(t), early));
        continue;
      end
      while (late - early > FINE_STEP_NS) begin
        middle = (early + late) / 2.0;
        run_trial('{t, middle}, held);
        if (held == HELD_OLD) begin
          early = middle;
        end else begin
          late = middle;
        end
      end
      $display("search: %s first held a changed value with the reference edge %0.3f ns after word 2",
               target_name(t), late);
      for (offset = late; offset < late + FINE_SPAN_NS + TOLERANCE_NS; offset += FINE_STEP_NS) begin
        run_trial('{t, offset}, held);
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    held_t held;
    int    torn_total;

    void'($value$plusargs("sync_late=%d", sync_late));
    void'($value$plusargs("expect=%s", expect_kind));
    void'($value$plusargs("targets=%d", target_mask));
    void'($value$plusargs("search=%d", search));
    void'($value$plusargs("torn_targets=%d", torn_mask));
    if (expect_kind != "hold" && expect_kind != "fire" && expect_kind != "torn") begin
      $display("ERROR: +expect=%s is none of hold, fire and torn", expect_kind);
      $display("BENCH FAIL");
      $finish;
    end

    for (int t = 0; t < TARGETS; t++) begin
      trial_count[t]     = 0;
      predicted_count[t] = 0;
      observed_count[t]  = 0;
      torn_count[t]      = 0;
      latest_low_ns[t]   = -1.0e9;
      value[t]           = (t == 0) ? 0 : 256;
    end

`ifdef PERIOD_NETLIST
    if (sync_late != 0) begin
      $display("ERROR: the late synchronizer stands only in the RTL");
      $display("BENCH FAIL");
      $finish;
    end
`else
    if (sync_late != 0) begin
      force_late_flags();
    end
`endif

    $display("period %0.3f ns, %s synchronizer, %s, expect %s", period_ns,
             (sync_late != 0) ? "late" : "prompt", (search != 0) ? "search" : "sweep", expect_kind);

    // reset
    repeat (RESET_CYCLES) @(posedge ring_clk);
    take_senses();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(SETTLE_NS * 1ns);

    if (search != 0) begin
      search_torn();
    end else begin
      plan_trials();
      foreach (trials[i]) begin
        run_trial(trials[i], held);
      end
    end

    // figures
    for (int t = 0; t < TARGETS; t++) begin
      if (trial_count[t] == 0) begin
        continue;
      end
`ifdef PERIOD_NETLIST
      $display("FIGURE %s: %0d trials, %0d torn", target_name(t), trial_count[t], torn_count[t]);
`else
      $display("FIGURE %s: %0d trials, %0d with a copy in the window expected, %0d found by the checker",
               target_name(t), trial_count[t], predicted_count[t], observed_count[t]);
`endif
      if (latest_low_ns[t] > -1.0e8) begin
        $display("FIGURE %s: latest copy with the flag low %0.3f ns from the change at the clock ports",
                 target_name(t), latest_low_ns[t]);
      end
      if (torn_count[t] != 0) begin
        $display("FIGURE %s: torn at reference edges %0.3f to %0.3f ns after word 2", target_name(t),
                 torn_first_ns[t], torn_last_ns[t]);
      end
      for (int i = 0; i < torn_values[t].size(); i++) begin
        $display("FIGURE %s: torn value %0d", target_name(t), torn_values[t][i]);
      end
    end

    // verdict
    torn_total = 0;
    for (int t = 0; t < TARGETS; t++) begin
      if (trial_count[t] == 0) begin
        continue;
      end
`ifndef PERIOD_NETLIST
      if (!checker_ran(t)) begin
        error($sformatf("the checker of %s saw no copy or no change", target_name(t)));
      end
`endif
      if (expect_kind == "hold" && observed_count[t] != 0) begin
        error($sformatf("the checker of %s fired in %0d trials", target_name(t), observed_count[t]));
      end
      if (expect_kind == "fire" && observed_count[t] == 0) begin
        error($sformatf("the checker of %s never fired", target_name(t)));
      end
      if (expect_kind != "torn" && torn_count[t] != 0) begin
        error($sformatf("%s took a torn value in %0d trials", target_name(t), torn_count[t]));
      end
      if (expect_kind == "torn" && torn_mask[t] && torn_count[t] == 0) begin
        error($sformatf("%s took no torn value", target_name(t)));
      end
      torn_total += torn_count[t];
    end
    if (expect_kind == "torn" && torn_total == 0) begin
      error("no copy took a torn value");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
