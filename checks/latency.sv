// ============================================================================
// latency.sv : loop and branch latencies of the netlist
// ============================================================================

`timescale 1ns / 1ps

module latency_bench;

  localparam real CORE_HALF_NS   = 3.75;
  localparam real RING_HALF_NS   = 20.0;
  localparam real RING_OFFSET_NS = 3.3;
  localparam int  RESET_CYCLES   = 16;
  localparam int  QUIET_CYCLES   = 100;
  localparam int  TRAFFIC_CYCLES = 1200;
  localparam int  DRAIN_CYCLES   = 200;
  localparam int  SAMPLE_SPACING = 3;
  localparam int  LOOP_LIMIT     = 13;
  localparam int  MIN_SYMBOLS    = 100;
  localparam int  REPORT_LIMIT   = 20;

  // --------------------------------------------------------------------------
  // Clocks and cycle count
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  int   cycle    = 0;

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

  // A register that takes a value at edge k is seen with cycle == k at the
  // falling edge that follows.
  always @(posedge core_clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [19:0] smp_data [4];
  logic [3:0]  smp_valid = '0;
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
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (5'b0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Probes
  // --------------------------------------------------------------------------

  // The netlists keep the register names of the RTL, so the slice's error
  // register and the combiner input registers are probed by name.
  logic [3:0]  slice_smp_valid;
  logic [3:0]  slice_eq_valid;
  logic [3:0]  slice_error_valid;
  logic [19:0] slice_later [4];
  logic [1:0]  combiner_input;

  assign slice_smp_valid   = {dut.u_slice3.smp_valid, dut.u_slice2.smp_valid,
                              dut.u_slice1.smp_valid, dut.u_slice0.smp_valid};
  assign slice_eq_valid    = {dut.u_slice3.eq_valid, dut.u_slice2.eq_valid,
                              dut.u_slice1.eq_valid, dut.u_slice0.eq_valid};
  assign slice_error_valid = {dut.u_slice3.\u_lms.err_valid , dut.u_slice2.\u_lms.err_valid ,
                              dut.u_slice1.\u_lms.err_valid , dut.u_slice0.\u_lms.err_valid };
  assign slice_later[0]    = dut.u_slice0.smp_data[19:0];
  assign slice_later[1]    = dut.u_slice1.smp_data[19:0];
  assign slice_later[2]    = dut.u_slice2.smp_data[19:0];
  assign slice_later[3]    = dut.u_slice3.smp_data[19:0];
  assign combiner_input    = {&{dut.\g_carrier[1].u_combiner.input_valid[1] , dut.\g_carrier[1].u_combiner.input_valid[0] },
                              &{dut.\g_carrier[0].u_combiner.input_valid[1] , dut.\g_carrier[0].u_combiner.input_valid[0] }};

  // --------------------------------------------------------------------------
  // Measurements
  // --------------------------------------------------------------------------

  // Each sample carries its own index, so the slice input tells the west
  // cycle of the later sample of its symbol.
  int sample_cycle [4][int];
  int output_cycles [4][$];
  int combiner_pending [4][$];

  int feed_latency [4][$];
  int loop_latency [4][$];
  int combine_latency [4][$];
  int faults = 0;

  function automatic void fault(string message);
    faults++;
    if (faults <= REPORT_LIMIT) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      for (int b = 0; b < 4; b++) begin
        if ($isunknown({slice_smp_valid[b], slice_eq_valid[b], slice_error_valid[b]})) begin
          fault($sformatf("unknown valid at u_slice%0d", b));
          continue;
        end

        if (slice_smp_valid[b]) begin
          if (!sample_cycle[b].exists(int'(slice_later[b]))) begin
            fault($sformatf("u_slice%0d received sample %0d, which was never sent", b, slice_later[b]));
          end else begin
            feed_latency[b].push_back(cycle - sample_cycle[b][int'(slice_later[b])]);
          end
        end

        if (slice_eq_valid[b]) begin
          output_cycles[b].push_back(cycle);
          combiner_pending[b].push_back(cycle);
        end

        if (slice_error_valid[b]) begin
          if (output_cycles[b].size() == 0) begin
            fault($sformatf("error register of u_slice%0d loaded with no filter output", b));
          end else begin
            loop_latency[b].push_back(cycle - output_cycles[b].pop_front());
          end
        end
      end

      for (int c = 0; c < 2; c++) begin
        if ($isunknown(combiner_input[c])) begin
          fault($sformatf("unknown valid at combiner %0d", c));
        end else if (combiner_input[c]) begin
          for (int a = 0; a < 2; a++) begin
            if (combiner_pending[2*c+a].size() == 0) begin
              fault($sformatf("combiner %0d loaded with no output of u_slice%0d", c, 2*c+a));
            end else begin
              combine_latency[2*c+a].push_back(cycle - combiner_pending[2*c+a].pop_front());
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Samples
  // --------------------------------------------------------------------------

  // Every branch gets the same index in the same cycle, at the full rate of
  // one sample in three cycles.
  task automatic send_samples(int cycles);
    int index = 1;
    for (int step = 0; step < cycles; step++) begin
      @(negedge core_clk);
      if (step % SAMPLE_SPACING == 0) begin
        for (int b = 0; b < 4; b++) begin
          smp_data[b]            = 20'(index);
          sample_cycle[b][index] = cycle + 1;
        end
        smp_valid = '1;
        index++;
      end else begin
        smp_valid = '0;
      end
    end
    @(negedge core_clk);
    smp_valid = '0;
  endtask

  // --------------------------------------------------------------------------
  // Table
  // --------------------------------------------------------------------------

  function automatic string spread(int values [$]);
    int low;
    int high;
    if (values.size() == 0) begin
      return "none";
    end
    low  = values[0];
    high = values[0];
    foreach (values[i]) begin
      low  = (values[i] < low) ? values[i] : low;
      high = (values[i] > high) ? values[i] : high;
    end
    return (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  function automatic void judge();
    $display("");
    $display("instance   west to smp_valid   eq_valid to combiner   eq_valid to error   symbols");
    for (int b = 0; b < 4; b++) begin
      $display("u_slice%0d   %s %s %s %0d", b, pad(spread(feed_latency[b]), 19),
               pad(spread(combine_latency[b]), 22), pad(spread(loop_latency[b]), 19),
               loop_latency[b].size());
    end
    $display("");

    for (int b = 0; b < 4; b++) begin
      if (feed_latency[b].size() < MIN_SYMBOLS || combine_latency[b].size() < MIN_SYMBOLS ||
          loop_latency[b].size() < MIN_SYMBOLS) begin
        fault($sformatf("u_slice%0d: fewer than %0d symbols measured", b, MIN_SYMBOLS));
      end
      for (int i = 0; i < loop_latency[b].size(); i++) begin
        if (loop_latency[b][i] > LOOP_LIMIT) begin
          fault($sformatf("u_slice%0d: loop of %0d cycles, limit %0d", b, loop_latency[b][i], LOOP_LIMIT));
          break;
        end
      end
      if (feed_latency[b] != feed_latency[0]) begin
        fault($sformatf("u_slice%0d: west to slice latencies differ from those of u_slice0", b));
      end
      if (combine_latency[b] != combine_latency[0]) begin
        fault($sformatf("u_slice%0d: slice to combiner latencies differ from those of u_slice0", b));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    for (int b = 0; b < 4; b++) begin
      smp_data[b] = '0;
    end
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (QUIET_CYCLES) @(posedge core_clk);
    send_samples(TRAFFIC_CYCLES);
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    judge();
    $display("loop limit %0d cycles, %0d faults", LOOP_LIMIT, faults);
    if (faults != 0) begin
      $error("latency check failed");
      $display("LATENCY FAIL");
    end else begin
      $display("LATENCY PASS");
    end
    $finish;
  end

endmodule
