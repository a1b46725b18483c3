// ============================================================================
// capture_tb.sv : configuration copy at one scan capture pulse
// ============================================================================

module capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CONFIG_BITS    = 108;
  localparam int  WRITES         = 11;
  localparam real CORE_PERIOD_NS = 6.666;
  localparam real RING_HALF_NS   = 20.0;
  localparam real PULSE_NS       = 20.0;
  localparam real RELEASE_NS     = 2.0;
  localparam int  REFRESH_PHASE  = 24;

  // Configuration words of the top node, written first with core_clk running
  // (set A) and then with it stopped (set B). Every copy bit differs between
  // the two sets.
  localparam logic [7:0]  ADDRESSES [WRITES] = '{8'h01, 8'h02, 8'h04, 8'h05, 8'h06, 8'h07,
                                                 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C};
  localparam logic [15:0] SET_A [WRITES]     = '{16'h0000, 16'h0055, 16'h0002, 16'h0002, 16'h0002,
                                                 16'h0002, 16'h0200, 16'h0080, 16'h0040, 16'h0010,
                                                 16'h0006};
  localparam logic [15:0] SET_B [WRITES]     = '{16'h003F, 16'h0022, 16'h01FD, 16'h01FD, 16'h01FD,
                                                 16'h01FD, 16'hFDFF, 16'hFF7F, 16'hFFBF, 16'h00EF,
                                                 16'h0009};

  // The copy as the core bridge packs it: CTRL, q of carrier 1 and of
  // carrier 0, DESKEW3 to DESKEW0, FADE_THR, CONV_THR, HYST, HOLDOFF, LEAK.
  function automatic logic [CONFIG_BITS-1:0] packed_copy(logic [15:0] words [WRITES]);
    return {words[0][5:0], words[1][6:4], words[1][2:0], words[5][8:0], words[4][8:0], words[3][8:0],
            words[2][8:0], words[6], words[7], words[8], words[9][7:0], words[10][3:0]};
  endfunction

  // ==========================================================================
  // Options
  // ==========================================================================

  string expect_kind = "";
  string gate        = "free";

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  bit   core_run = 1'b1;
  bit   ring_run = 1'b1;

  // Each clock stops low at the end of a cycle.
  initial begin
    #(1.0ns);
    while (1) begin
      wait (core_run);
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0 * 1ns);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS / 2.0 * 1ns);
    end
  end

  initial begin
    #(3.3ns);
    while (1) begin
      wait (ring_run);
      ring_clk = 1'b1;
      #(RING_HALF_NS * 1ns);
      ring_clk = 1'b0;
      #(RING_HALF_NS * 1ns);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_rst_n      = 1'b0;
  logic        ring_rst_n      = 1'b0;
  logic        scan_en         = 1'b0;
  logic        test_mode       = 1'b0;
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (5'b00000),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Copy and the state that the pattern sets
  // ==========================================================================

  // state: phase [5:0], the busy synchronizer's first and second stage and
  // config_pending, at their cells' outputs. A netlist flip-flop whose reset
  // value is 1 can hold the complement, so the sense of every bit is taken
  // from the reset state.
  localparam logic [8:0] STATE_RESET = {1'b1, 1'b1, 1'b1, 6'd0};

  logic [CONFIG_BITS-1:0] copy_q;
  logic [CONFIG_BITS-1:0] copy_sense = '0;
  logic [CONFIG_BITS-1:0] copy;
  logic [8:0]             state_q;
  logic [8:0]             state_sense = '0;

`ifdef CAPTURE_NETLIST

  capture_copy u_copy (
    .copy_q (copy_q)
  );

  assign state_q = {dut.\u_core_bridge.config_pending$_DFF_PP1_ .Q,
                    dut.\u_core_bridge.u_config_busy_sync.stage2$_DFF_PP1_ .Q,
                    dut.\u_core_bridge.u_config_busy_sync.stage1$_DFF_PP1_ .Q,
                    dut.\u_core_bridge.phase[5]$_DFF_PP0_ .Q, dut.\u_core_bridge.phase[4]$_DFF_PP0_ .Q,
                    dut.\u_core_bridge.phase[3]$_DFF_PP0_ .Q, dut.\u_core_bridge.phase[2]$_DFF_PP0_ .Q,
                    dut.\u_core_bridge.phase[1]$_DFF_PP0_ .Q, dut.\u_core_bridge.phase[0]$_DFF_PP0_ .Q};

  // The pattern's values are forced onto the cells' outputs and released
  // just after the capture edge, when each cell's own state has taken the
  // next value from them.
  task automatic set_state(logic [8:0] value);
    force dut.\u_core_bridge.phase[0]$_DFF_PP0_ .Q                  = value[0];
    force dut.\u_core_bridge.phase[1]$_DFF_PP0_ .Q                  = value[1];
    force dut.\u_core_bridge.phase[2]$_DFF_PP0_ .Q                  = value[2];
    force dut.\u_core_bridge.phase[3]$_DFF_PP0_ .Q                  = value[3];
    force dut.\u_core_bridge.phase[4]$_DFF_PP0_ .Q                  = value[4];
    force dut.\u_core_bridge.phase[5]$_DFF_PP0_ .Q                  = value[5];
    force dut.\u_core_bridge.u_config_busy_sync.stage1$_DFF_PP1_ .Q = value[6];
    force dut.\u_core_bridge.u_config_busy_sync.stage2$_DFF_PP1_ .Q = value[7];
    force dut.\u_core_bridge.config_pending$_DFF_PP1_ .Q            = value[8];
  endtask

  task automatic release_state();
    release dut.\u_core_bridge.phase[0]$_DFF_PP0_ .Q;
    release dut.\u_core_bridge.phase[1]$_DFF_PP0_ .Q;
    release dut.\u_core_bridge.phase[2]$_DFF_PP0_ .Q;
    release dut.\u_core_bridge.phase[3]$_DFF_PP0_ .Q;
    release dut.\u_core_bridge.phase[4]$_DFF_PP0_ .Q;
    release dut.\u_core_bridge.phase[5]$_DFF_PP0_ .Q;
    release dut.\u_core_bridge.u_config_busy_sync.stage1$_DFF_PP1_ .Q;
    release dut.\u_core_bridge.u_config_busy_sync.stage2$_DFF_PP1_ .Q;
    release dut.\u_core_bridge.config_pending$_DFF_PP1_ .Q;
  endtask

  task automatic force_gate(logic value);
    force dut.\u_core_bridge.u_config_gate.u_cell .GATE = value;
  endtask

  task automatic release_gate();
    release dut.\u_core_bridge.u_config_gate.u_cell .GATE;
  endtask

`else

  assign copy_q  = dut.u_core_bridge.config_core;
  assign state_q = {dut.u_core_bridge.config_pending, dut.u_core_bridge.u_config_busy_sync.stage2,
                    dut.u_core_bridge.u_config_busy_sync.stage1, dut.u_core_bridge.phase};

  task automatic set_state(logic [8:0] value);
    force dut.u_core_bridge.phase                     = value[5:0];
    force dut.u_core_bridge.u_config_busy_sync.stage1 = value[6];
    force dut.u_core_bridge.u_config_busy_sync.stage2 = value[7];
    force dut.u_core_bridge.config_pending            = value[8];
  endtask

  task automatic release_state();
    release dut.u_core_bridge.phase;
    release dut.u_core_bridge.u_config_busy_sync.stage1;
    release dut.u_core_bridge.u_config_busy_sync.stage2;
    release dut.u_core_bridge.config_pending;
  endtask

  task automatic force_gate(logic value);
    force dut.u_core_bridge.u_config_gate.u_cell.GATE = value;
  endtask

  task automatic release_gate();
    release dut.u_core_bridge.u_config_gate.u_cell.GATE;
  endtask

`endif

  assign copy = copy_q ^ copy_sense;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int errors = 0;

  task automatic error(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime / 1ns, message);
  endtask

  task automatic close_run();
    if (errors == 0) begin
      $display("CAPTURE PASS");
    end else begin
      $display("CAPTURE FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Ring writes
  // ==========================================================================

  // Each frame follows an idle cycle, so that the nodes count its words
  // from the header.
  task automatic ring_writes(logic [15:0] words [WRITES]);
    logic [7:0] frame [4];

    for (int i = 0; i < WRITES; i++) begin
      frame = '{8'b0100_0000, ADDRESSES[i], words[i][15:8], words[i][7:0]};
      for (int w = 0; w < 5; w++) begin
        @(negedge ring_clk);
        ring_word_valid = (w < 4);
        ring_word       = (w < 4) ? frame[w] : 8'h00;
      end
    end
    repeat (8) @(negedge ring_clk);
  endtask

  function automatic int matching(logic [CONFIG_BITS-1:0] left, logic [CONFIG_BITS-1:0] right);
    return CONFIG_BITS - $countones(left ^ right);
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [CONFIG_BITS-1:0] set_a;
    logic [CONFIG_BITS-1:0] set_b;
    logic [CONFIG_BITS-1:0] copy_start;
    logic [CONFIG_BITS-1:0] copy_end;
    logic [8:0]             pattern;

    void'($value$plusargs("expect=%s", expect_kind));
    void'($value$plusargs("gate=%s", gate));
    if (expect_kind != "unchanged" && expect_kind != "captured") begin
      error($sformatf("+expect=%s is neither unchanged nor captured", expect_kind));
      close_run();
    end
    if (gate != "free" && gate != "open" && gate != "closed") begin
      error($sformatf("+gate=%s is none of free, open and closed", gate));
      close_run();
    end
    set_a = packed_copy(SET_A);
    set_b = packed_copy(SET_B);

    // reset, and the senses of the observed cells
    #(200.0ns);
    copy_sense  = copy_q;
    state_sense = state_q ^ STATE_RESET;
    if ($isunknown({copy_sense, state_sense})) begin
      error("the copy or the pattern's flip-flops are unknown in reset");
      close_run();
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(1000.0ns);

    // set A with the clock running
    ring_writes(SET_A);
    #(1000.0ns);
    if (copy !== set_a) begin
      error($sformatf("the copy holds %h after set A, expected %h", copy, set_a));
      close_run();
    end

    // set B with the clock stopped
    @(negedge core_clk);
    core_run = 1'b0;
    ring_writes(SET_B);
    @(negedge ring_clk);
    ring_run = 1'b0;
    copy_start = copy;

    // Scan load. The pattern is put into the bridge's flip-flops by force in
    // place of a shift through the chains.
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(100.0ns);
    pattern = {1'b0, 1'b0, 1'b0, 6'(REFRESH_PHASE)};
    set_state(pattern ^ state_sense);
    if (gate != "free") begin
      force_gate(gate == "open");
    end
    #(100.0ns);
    scan_en = 1'b0;
    #(100.0ns);
    if ((state_q ^ state_sense) !== pattern) begin
      error($sformatf("the pattern reads %b, expected %b", state_q ^ state_sense, pattern));
    end

    // capture pulse
    core_clk = 1'b1;
    #(RELEASE_NS * 1ns);
    release_state();
    #((PULSE_NS - RELEASE_NS) * 1ns);
    core_clk = 1'b0;
    #(100.0ns);
    release_gate();
    copy_end = copy;

    $display("capture: %0d of %0d copy bits kept their state, %0d took the ring's configuration (gate %s)",
             matching(copy_end, copy_start), CONFIG_BITS, matching(copy_end, set_b), gate);
    if (copy_start !== set_a) begin
      error($sformatf("the copy changed while core_clk was stopped: %h", copy_start));
    end
    if (expect_kind == "unchanged" && copy_end !== copy_start) begin
      error($sformatf("%0d copy bits changed at the capture pulse", CONFIG_BITS - matching(copy_end, copy_start)));
    end
    if (expect_kind == "captured" && copy_end !== set_b) begin
      error($sformatf("%0d copy bits did not take the ring's configuration", CONFIG_BITS - matching(copy_end, set_b)));
    end
    close_run();
  end

endmodule
