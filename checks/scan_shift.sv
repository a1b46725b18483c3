// ============================================================================
// scan_shift.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// Pattern source and chain output check
// ----------------------------------------------------------------------------

module scan_shifter #(
  parameter string LEVEL        = "",
  parameter int    CHAINS       = 5,
  parameter int    PATTERN_BITS = 128
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real HALF_NS = 20.0;

  int   length [CHAINS];
  bit   pattern [CHAINS][$];
  logic seen [CHAINS][$];

  initial clk = 1'b0;
  always #(HALF_NS) clk = ~clk;

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  // Bit j of the pattern enters at edge j and, through a chain of n
  // flip-flops, leaves after edge j + n - 1.
  function automatic int shortest_match(int chain);
    for (int delay = 1; delay + PATTERN_BITS - 1 <= seen[chain].size(); delay++) begin
      bit matched = 1'b1;
      for (int j = 0; j < PATTERN_BITS && matched; j++) begin
        matched = (seen[chain][j + delay - 1] === logic'(pattern[chain][j]));
      end
      if (matched) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    int cycles = 0;
    int failures = 0;

    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", i), length[i]) || length[i] <= 0) begin
        $error("no length for chain %0d", i);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      cycles = (length[i] > cycles) ? length[i] : cycles;
    end
    cycles += PATTERN_BITS + 1;

    for (int i = 0; i < CHAINS; i++) begin
      for (int k = 0; k < cycles; k++) begin
        pattern[i].push_back((k < PATTERN_BITS) ? 1'($urandom) : 1'b0);
      end
    end

    // Shift
    scan_in = '0;
    for (int k = 0; k <= cycles; k++) begin
      @(negedge clk);
      if (k > 0) begin
        for (int i = 0; i < CHAINS; i++) begin
          seen[i].push_back(scan_out[i]);
        end
      end
      if (k < cycles) begin
        for (int i = 0; i < CHAINS; i++) begin
          scan_in[i] = pattern[i][k];
        end
      end
    end

    // Chain lengths
    $display("");
    $display("level       chain   length   shifted out after");
    for (int i = 0; i < CHAINS; i++) begin
      int measured = shortest_match(i);
      $display("%s %s %s %s", pad(LEVEL, 11), pad($sformatf("%0d", i), 7), pad($sformatf("%0d", length[i]), 8),
               (measured == 0) ? "pattern never seen" : $sformatf("%0d cycles", measured));
      if (measured != length[i]) begin
        failures++;
      end
    end
    $display("");

    if (failures != 0) begin
      $error("%0d of %0d chains of %s did not shift the pattern out after their length", failures, CHAINS, LEVEL);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Slice alone
// ----------------------------------------------------------------------------

module scan_shift_slice;

  logic       shift_clk;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  eq_slice dut (
    .core_clk       (shift_clk),
    .ring_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_valid      (1'b0),
    .smp_data       (40'd0),
    .eq_valid       (),
    .eq_data        (),
    .dec_valid      (1'b0),
    .dec_hold       (1'b0),
    .dec_data       (32'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ft_smp_in      (41'd0),
    .ft_smp_out     (),
    .ft_dec_in      (34'd0),
    .ft_dec_out     (),
    .ft_eq_in       (33'd0),
    .ft_eq_out      (),
    .ft_ring_up_in  (9'd0),
    .ft_ring_up_out (),
    .ft_ring_dn_in  (9'd0),
    .ft_ring_dn_out (),
    .ft_ctl_in      (4'd0),
    .ft_ctl_out     (),
    .ft_scan_up_in  (5'd0),
    .ft_scan_up_out (),
    .ft_scan_dn_in  (5'd0),
    .ft_scan_dn_out ()
  );

  scan_shifter #(.LEVEL("eq_slice")) u_shifter (
    .clk      (shift_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// ----------------------------------------------------------------------------
// Top with its slices
// ----------------------------------------------------------------------------

module scan_shift_top;

  logic       shift_clk;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  diveq_top dut (
    .core_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (shift_clk),
    .ring_rst_n     (1'b1),
    .smp0_data      (20'd0),
    .smp0_valid     (1'b0),
    .smp1_data      (20'd0),
    .smp1_valid     (1'b0),
    .smp2_data      (20'd0),
    .smp2_valid     (1'b0),
    .smp3_data      (20'd0),
    .smp3_valid     (1'b0),
    .sym0_data      (),
    .sym0_valid     (),
    .sym1_data      (),
    .sym1_valid     (),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shifter #(.LEVEL("diveq_top")) u_shifter (
    .clk      (shift_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
