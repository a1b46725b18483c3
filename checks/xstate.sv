// ============================================================================
// xstate.sv : unknown outputs of the top and its slices after reset
// ============================================================================

`timescale 1ns / 1ps

module xstate_bench;

  localparam real CORE_HALF_NS   = 3.75;
  localparam real RING_HALF_NS   = 20.0;
  localparam real RING_OFFSET_NS = 3.3;
  localparam int  RESET_CYCLES   = 16;
  localparam int  TRAFFIC_CYCLES = 600;
  localparam int  SAMPLE_SPACING = 3;
  localparam int  REPORT_LIMIT   = 20;
  localparam int  RING_NODES     = 5;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        core_rst_n;
  logic        ring_rst_n;
  logic [19:0] smp_data [4];
  logic [3:0]  smp_valid;
  logic [31:0] sym0_data;
  logic        sym0_valid;
  logic [31:0] sym1_data;
  logic        sym1_valid;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [4:0]  scan_out;

  diveq_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp0_data      (smp_data[0]),
    .smp0_valid     (smp_valid[0]),
    .smp1_data      (smp_data[1]),
    .smp1_valid     (smp_valid[1]),
    .smp2_data      (smp_data[2]),
    .smp2_valid     (smp_valid[2]),
    .smp3_data      (smp_data[3]),
    .smp3_valid     (smp_valid[3]),
    .sym0_data      (sym0_data),
    .sym0_valid     (sym0_valid),
    .sym1_data      (sym1_data),
    .sym1_valid     (sym1_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (5'b0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Unknown values
  // --------------------------------------------------------------------------

  // The chains of every slice end on its own scan_out, and those of u_slice3
  // on the top's as well.
  logic [4:0] slice_scan_out [4];

  assign slice_scan_out[0] = dut.u_slice0.scan_out;
  assign slice_scan_out[1] = dut.u_slice1.scan_out;
  assign slice_scan_out[2] = dut.u_slice2.scan_out;
  assign slice_scan_out[3] = dut.u_slice3.scan_out;

  int unknowns    = 0;
  int symbols [2] = '{0, 0};
  int ring_words  = 0;
  bit watching    = 1'b0;

  // Samples, first and last time of each output that read unknown
  int      unknown_count [string];
  realtime unknown_first [string];
  realtime unknown_last  [string];

  function automatic void unknown(string what, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("X at %t: %s = %s", $realtime, what, value);
    end
    if (!unknown_count.exists(what)) begin
      unknown_count[what] = 0;
      unknown_first[what] = $realtime;
    end
    unknown_count[what]++;
    unknown_last[what] = $realtime;
  endfunction

  // Outputs are sampled half a cycle after the edge that launches them.
  always @(negedge core_clk) begin
    if (watching) begin
      if ($isunknown(sym0_valid)) unknown("sym0_valid", $sformatf("%b", sym0_valid));
      if ($isunknown(sym1_valid)) unknown("sym1_valid", $sformatf("%b", sym1_valid));
      for (int chain = 0; chain < 5; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          unknown($sformatf("scan_out[%0d]", chain), $sformatf("%b", scan_out[chain]));
        end
        for (int s = 0; s < 4; s++) begin
          if ($isunknown(slice_scan_out[s][chain])) begin
            unknown($sformatf("u_slice%0d.scan_out[%0d]", s, chain), $sformatf("%b", slice_scan_out[s][chain]));
          end
        end
      end
      if (sym0_valid === 1'b1) begin
        symbols[0]++;
        if ($isunknown(sym0_data)) unknown("sym0_data", $sformatf("%h", sym0_data));
      end
      if (sym1_valid === 1'b1) begin
        symbols[1]++;
        if ($isunknown(sym1_data)) unknown("sym1_data", $sformatf("%h", sym1_data));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (watching) begin
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        ring_words++;
        if ($isunknown(ring_out_data)) unknown("ring_out_data", $sformatf("%b", ring_out_data));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Samples
  // --------------------------------------------------------------------------

  task automatic send_samples(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int b = 0; b < 4; b++) begin
        smp_valid[b] = (cycle % SAMPLE_SPACING == 0);
        smp_data[b]  = 20'($urandom);
      end
    end
    @(negedge core_clk);
    smp_valid = '0;
  endtask

  // --------------------------------------------------------------------------
  // Ring frames
  // --------------------------------------------------------------------------

  task automatic send_word(logic [7:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = word;
  endtask

  task automatic send_idle();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  // ID of every node, then the top's STATUS and a write of its QAM
  task automatic send_frames();
    for (int hop = 0; hop < RING_NODES; hop++) begin
      send_word({5'b00000, 3'(hop)});
      send_word(8'h00);
      send_word(8'h00);
      send_word(8'h00);
      send_idle();
    end
    send_word(8'h00);
    send_word(8'h14);
    send_word(8'h00);
    send_word(8'h00);
    send_idle();
    send_word(8'h40);
    send_word(8'h02);
    send_word(8'h00);
    send_word(8'h33);
    send_idle();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Every input but the clocks, the modes and the resets is unknown while
  // the resets are asserted.
  initial begin
    $timeformat(-9, 1, " ns", 10);
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    smp_valid     = 'x;
    ring_in_valid = 1'bx;
    ring_in_data  = 'x;
    for (int b = 0; b < 4; b++) begin
      smp_data[b] = 'x;
    end

    repeat (2) @(posedge core_clk);
    #1 watching = 1'b1;

    repeat (RESET_CYCLES - 2) @(posedge core_clk);
    smp_valid     = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    for (int b = 0; b < 4; b++) begin
      smp_data[b] = '0;
    end
    #1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (8) @(posedge ring_clk);
    fork
      send_samples(TRAFFIC_CYCLES);
      send_frames();
    join
    repeat (120) @(posedge core_clk);

    foreach (unknown_count[what]) begin
      $display("%s unknown in %0d samples from %t to %t",
               what, unknown_count[what], unknown_first[what], unknown_last[what]);
    end
    $display("symbols %0d and %0d, ring words %0d, unknown values %0d",
             symbols[0], symbols[1], ring_words, unknowns);
    if (unknowns != 0) begin
      $error("unknown values at the outputs after reset");
      $display("XSTATE FAIL");
    end else if (symbols[0] == 0 || symbols[1] == 0 || ring_words == 0) begin
      $error("no traffic reached an output, so nothing was checked");
      $display("XSTATE FAIL");
    end else begin
      $display("XSTATE PASS");
    end
    $finish;
  end

endmodule
