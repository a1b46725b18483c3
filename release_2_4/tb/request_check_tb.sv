// ============================================================================
// request_check_tb.sv : SNAP and TAP_SEL requests on one slice
// ============================================================================

module request_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [7:0] EPOCH   = 8'h02;
  localparam logic [7:0] SNAP    = 8'h03;
  localparam logic [7:0] TAP_SEL = 8'h04;

  localparam real RING_HALF_NS   = 20.0;
  localparam real PERIOD_MAX_NS  = 13.3;
  localparam int  SAMPLE_SPACING = 6;
  localparam real STUCK_NS       = 3000.0;
  localparam int  CORE_UP_CYCLES = 2000;
  localparam int  REPORTED_LINES = 10;

  // Bursts
  localparam int  FRAME_CYCLES   = 4;
  localparam int  LEAD_FRAMES    = 3;
  localparam int  WRITES_AFTER   = 16;
  localparam int  WRITES_MAX     = 32;
  localparam int  LOAD_PHASES    = 32;
  localparam real EPOCH_MIN_NS   = 4800.0;
  localparam int  HELD_CYCLES    = 64;
  localparam int  DEFAULT_EPOCH  = 256;

  // ==========================================================================
  // Clocks, resets and slice
  // ==========================================================================

  real  period_ns  = 6.666;
  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  bit   core_run   = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) if (core_run || core_clk) core_clk = !core_clk;
  end

  always #(RING_HALF_NS) ring_clk = !ring_clk;

  logic        smp_valid    = 1'b0;
  logic [39:0] smp_data     = '0;
  logic        in_valid     = 1'b0;
  logic [7:0]  in_data      = '0;
  logic        out_valid;
  logic [7:0]  out_data;
  bit          samples_on   = 1'b0;
  int unsigned sample_count = 0;
  int          sample_seed;

  always @(posedge core_clk) begin
    sample_count <= sample_count + 1;
    smp_valid    <= samples_on && (sample_count % SAMPLE_SPACING == 0);
    smp_data     <= {$random(sample_seed), $random(sample_seed)};
  end

  eq_slice dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (5'd0),
    .scan_out       (),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .eq_valid       (),
    .eq_data        (),
    .dec_valid      (1'b0),
    .dec_hold       (1'b0),
    .dec_data       (32'd0),
    .ring_in_valid  (in_valid),
    .ring_in_data   (in_data),
    .ring_out_valid (out_valid),
    .ring_out_data  (out_data),
    .ft_smp_in      ('0),
    .ft_smp_out     (),
    .ft_dec_in      ('0),
    .ft_dec_out     (),
    .ft_eq_in       ('0),
    .ft_eq_out      (),
    .ft_ring_up_in  ('0),
    .ft_ring_up_out (),
    .ft_ring_dn_in  ('0),
    .ft_ring_dn_out (),
    .ft_ctl_in      ('0),
    .ft_ctl_out     (),
    .ft_scan_up_in  ('0),
    .ft_scan_up_out (),
    .ft_scan_dn_in  ('0),
    .ft_scan_dn_out ()
  );

  // ==========================================================================
  // Requests and serves
  // ==========================================================================

  // A request counts as served only by a core event whose command the core
  // took after the ring edge that made the request. The sequence numbers
  // play no part in this.
  bit      snap_active = 1'b0;
  bit      snap_served = 1'b0;
  realtime snap_write_time;
  realtime snap_served_time;
  bit      tap_active  = 1'b0;
  bit      tap_served  = 1'b0;
  realtime tap_write_time;
  realtime tap_served_time;

  realtime armed_time    = -1;
  realtime copy_time     = -1;
  realtime request_time  = -1;
  realtime readback_time = -1;

  int operations    = 0;
  int checks        = 0;
  int snap_requests = 0;
  int snap_serves   = 0;
  int snap_skips    = 0;
  int tap_requests  = 0;
  int tap_serves    = 0;
  int tap_skips     = 0;
  int ring_resets   = 0;
  int core_resets   = 0;

  int false_done  = 0;
  int false_ready = 0;
  int stuck_snap  = 0;
  int stuck_tap   = 0;

  int snap_stale_base = 0;
  int tap_stale_base  = 0;
  int before_copy     = 0;

  // The copy that an update started last, the write of the first request
  // that the core took after it, and the ring edge at which the ring's copy
  // of the held word first showed its number
  longint     core_cycle    = 0;
  longint     copy_cycle    = -1;
  longint     copy_period   = 0;
  realtime    copy_begin    = -1;
  bit         copy_kept     = 1'b0;
  logic [3:0] kept_seq      = '0;
  realtime    replaced_time = -1;
  realtime    taken_time    = -1;
  realtime    kept_end_time = -1;
  realtime    arrival_time  = -1;
  int         load_wait     = -1;

  always @(negedge ring_rst_n) begin
    snap_active = 1'b0;
    tap_active  = 1'b0;
  end

  always @(negedge core_rst_n) begin
    snap_active   = 1'b0;
    tap_active    = 1'b0;
    armed_time    = -1;
    copy_time     = -1;
    request_time  = -1;
    readback_time = -1;
  end

  // Ring side
  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      if (!dut.u_ring_node.core_up) begin
        snap_active = 1'b0;
        tap_active  = 1'b0;
      end

`ifdef REPORTED_NUMBERS
      if (dut.u_ring_node.snap_write && dut.u_ring_node.copy_loaded
          && dut.u_ring_node.snap_reported != dut.u_ring_node.core_copy.snap_done_seq)
        snap_stale_base++;
      if (dut.u_ring_node.tap_write && dut.u_ring_node.copy_loaded
          && dut.u_ring_node.tap_reported != dut.u_ring_node.core_copy.tap_seq)
        tap_stale_base++;
      if ((dut.u_ring_node.snap_write || dut.u_ring_node.tap_write) && !dut.u_ring_node.copy_loaded)
        before_copy++;
`endif

      // A skip is a request whose plain next number is the core's own.
      if (dut.u_ring_node.snap_write && dut.u_ring_node.request_rst_n) begin
        snap_active     = 1'b1;
        snap_served     = 1'b0;
        snap_write_time = $realtime;
        snap_requests++;
        if (dut.u_ring_node.snap_seq % 15 + 1 == dut.u_ring_node.core_copy.snap_done_seq)
          snap_skips++;
      end
      if (dut.u_ring_node.tap_write && dut.u_ring_node.request_rst_n) begin
        tap_active     = 1'b1;
        tap_served     = 1'b0;
        tap_write_time = $realtime;
        tap_requests++;
        if (dut.u_ring_node.tap_seq % 15 + 1 == dut.u_ring_node.core_copy.tap_seq)
          tap_skips++;
      end
    end
  end

  // Core side
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (dut.u_taps.copy_end && snap_active && copy_time > snap_write_time && !snap_served) begin
        snap_served      = 1'b1;
        snap_served_time = $realtime;
        snap_serves++;
      end
      if (dut.u_taps.copy_start) copy_time = armed_time;
      if (dut.u_taps.snap_command) armed_time = $realtime;

      if (dut.u_taps.readback_pipe[2]) note_tap_serve(readback_time);
      else if (dut.u_taps.invalid_serve || dut.u_taps.stream_serve) note_tap_serve(request_time);
      if (dut.u_taps.readback_issue) readback_time = request_time;
      if (dut.u_taps.tap_command) request_time = $realtime;

      // Copies and the requests that replace them
      core_cycle++;
      if (dut.u_taps.snap_command && copy_kept && replaced_time < 0) begin
        replaced_time = snap_write_time;
        taken_time    = $realtime;
      end
      if (dut.u_taps.copy_end && copy_kept && kept_end_time < 0) begin
        kept_end_time = $realtime;
        load_wait     = (int'(dut.u_crossing.HELD_LOAD) - int'(dut.u_crossing.refresh_count)
                         + HELD_CYCLES - 1) % HELD_CYCLES + 1;
      end
      if (dut.u_taps.copy_start) begin
        if (copy_cycle >= 0) copy_period = core_cycle - copy_cycle;
        copy_cycle    = core_cycle;
        copy_begin    = $realtime;
        copy_kept     = dut.u_taps.copy_armed;
        kept_seq      = dut.u_taps.armed_seq;
        replaced_time = -1;
        taken_time    = -1;
        kept_end_time = -1;
        arrival_time  = -1;
        load_wait     = -1;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (kept_end_time >= 0 && arrival_time < 0 && dut.u_ring_node.core_copy.snap_done_seq == kept_seq)
      arrival_time = $realtime;
  end

  function automatic void note_tap_serve(realtime command_time);
    if (tap_active && command_time > tap_write_time && !tap_served) begin
      tap_served      = 1'b1;
      tap_served_time = $realtime;
      tap_serves++;
    end
  endfunction

  // ==========================================================================
  // Readback checks
  // ==========================================================================

  always @(negedge ring_clk) begin
    if (ring_rst_n && core_rst_n && dut.u_ring_node.core_up) begin
      checks++;

      // SNAP
      if (snap_active && dut.u_ring_node.snap_slot != 0) begin
        if (dut.u_ring_node.snap_read == 0 && !snap_served) begin
          false_done++;
          if (false_done <= REPORTED_LINES)
            $display("CHECK ERROR requests at %0.3f ns: SNAP reads 0 before a copy, slot %0d seq %0d, core %0d, written at %0.3f ns",
                     $realtime, dut.u_ring_node.snap_slot, dut.u_ring_node.snap_seq,
                     dut.u_ring_node.core_copy.snap_done_seq, snap_write_time);
          snap_active = 1'b0;
        end else if (snap_served && dut.u_ring_node.snap_read != 0
                     && $realtime - snap_served_time > STUCK_NS) begin
          stuck_snap++;
          if (stuck_snap <= REPORTED_LINES)
            $display("CHECK ERROR requests at %0.3f ns: SNAP still reads %0d, copied at %0.3f ns",
                     $realtime, dut.u_ring_node.snap_read, snap_served_time);
          snap_active = 1'b0;
        end
      end

      // TAP_STATUS
      if (tap_active) begin
        if (dut.u_ring_node.tap_ready && !tap_served) begin
          false_ready++;
          if (false_ready <= REPORTED_LINES)
            $display("CHECK ERROR requests at %0.3f ns: TAP_STATUS ready before a serve, seq %0d, core %0d, slot %0d tap %0d, written at %0.3f ns",
                     $realtime, dut.u_ring_node.tap_seq, dut.u_ring_node.core_copy.tap_seq,
                     dut.u_ring_node.tap_slot, dut.u_ring_node.tap_index, tap_write_time);
          tap_active = 1'b0;
        end else if (tap_served && !dut.u_ring_node.tap_ready
                     && $realtime - tap_served_time > STUCK_NS) begin
          stuck_tap++;
          if (stuck_tap <= REPORTED_LINES)
            $display("CHECK ERROR requests at %0.3f ns: TAP_STATUS not ready, served at %0.3f ns",
                     $realtime, tap_served_time);
          tap_active = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Ring frames and resets
  // ==========================================================================

  // A frame starts at a falling ring edge and ends at the falling edge after
  // its last word, so frames can follow back to back.
  task automatic frame(input bit write, input logic [7:0] address, input logic [15:0] value,
                       output logic [15:0] read_value);
    in_valid = 1'b1;
    in_data  = {1'b0, write, 6'd0};
    @(negedge ring_clk);
    in_data = address;
    @(negedge ring_clk);
    in_data = {3'd0, value[12:8]};
    @(negedge ring_clk);
    in_data = value[7:0];
    read_value[15:8] = out_data;
    @(negedge ring_clk);
    read_value[7:0] = out_data;
  endtask

  task automatic idle(input int cycles);
    in_valid = 1'b0;
    in_data  = '0;
    repeat (cycles) @(negedge ring_clk);
  endtask

  // The ring reset is asserted at any phase and released just after a
  // rising ring edge, as the top releases it.
  task automatic ring_reset(input int cycles);
    in_valid = 1'b0;
    #($urandom_range(0, 39));
    ring_rst_n = 1'b0;
    ring_resets++;
    repeat (cycles) @(posedge ring_clk);
    #0.5 ring_rst_n = 1'b1;
    @(negedge ring_clk);
  endtask

  task automatic core_reset(input real width);
    #($urandom_range(0, 39));
    core_rst_n = 1'b0;
    core_resets++;
    #(width);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
  endtask

  task automatic wait_core_up();
    int cycles = 0;
    while (!dut.u_ring_node.core_up) begin
      if (cycles == CORE_UP_CYCLES) begin
        $display("CHECK FAIL requests: core_up low for %0d ring cycles at %0.3f ns", cycles, $realtime);
        $fatal(1);
      end
      @(negedge ring_clk);
      cycles++;
    end
    idle(2);
  endtask

  // ==========================================================================
  // Random operations
  // ==========================================================================

  function automatic logic [15:0] pick_snap();
    int pick = $urandom_range(0, 9);
    if (pick < 4) return 16'd0;
    if (pick < 9) return 16'($urandom_range(1, 8));
    return 16'($urandom_range(9, 15));
  endfunction

  function automatic logic [15:0] pick_tap();
    int         pick = $urandom_range(0, 9);
    logic [3:0] slot = (pick < 4) ? 4'd0 : (pick < 9) ? 4'($urandom_range(1, 8)) : 4'($urandom_range(9, 15));
    return {3'd0, 5'($urandom_range(0, 20)), 4'd0, slot};
  endfunction

  task automatic gap();
    int pick = $urandom_range(0, 9);
    if (pick < 4) return;
    if (pick < 8) idle($urandom_range(1, 3));
    else idle($urandom_range(4, 60));
  endtask

  // Burst of requests that the core will not report
  task automatic burst();
    logic [15:0] value;
    int          count = $urandom_range(12, 18);
    bit          tap   = $urandom_range(0, 1);
    bit          hold  = $urandom_range(0, 1);
    logic [15:0] last  = tap ? pick_tap() : pick_snap();

    // A slot whose snapshot sits in the active bank keeps its request
    // waiting in the core.
    for (int slot = 1; slot <= 8; slot++) begin
      if (tap && dut.u_taps.snap_valid[slot - 1] && dut.u_taps.snap_bank[slot - 1] == dut.u_taps.active_bank
          && $urandom_range(0, 1))
        last = {3'd0, 5'($urandom_range(0, 17)), 4'd0, 4'(slot)};
    end

    if (hold) samples_on = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (tap) frame(1'b1, TAP_SEL, ($urandom_range(0, 9) == 0) ? pick_tap() : last, value);
      else     frame(1'b1, SNAP, ($urandom_range(0, 2) == 0) ? pick_snap() : 16'd0, value);
      gap();
    end
    if (hold) samples_on = 1'b1;
  endtask

  task automatic random_operations(input int count);
    logic [15:0] value;
    for (int op = 0; op < count; op++) begin
      int pick = $urandom_range(0, 99);
      operations++;
      if (pick < 25) begin
        frame(1'b1, SNAP, pick_snap(), value);
      end else if (pick < 50) begin
        frame(1'b1, TAP_SEL, pick_tap(), value);
      end else if (pick < 58) begin
        frame(1'b0, 8'($urandom_range(0, 9)), 16'd0, value);
      end else if (pick < 61) begin
        frame(1'b1, EPOCH, 16'($urandom_range(10, 120)), value);
      end else if (pick < 65) begin
        samples_on = !samples_on;
      end else if (pick < 72) begin
        burst();
      end else if (pick < 75) begin
        idle(1);
        ring_reset($urandom_range(0, 3) == 0 ? $urandom_range(30, 300) : $urandom_range(1, 6));
        gap();
      end else if (pick < 77) begin
        idle(1);
        case ($urandom_range(0, 3))
          0:       core_reset(0.1 * $urandom_range(1, 60));
          1:       core_reset(real'($urandom_range(7, 200)));
          2:       core_reset(real'($urandom_range(200, 3000)));
          default: core_reset(real'($urandom_range(1, 40)));
        endcase
        if ($urandom_range(0, 1)) wait_core_up();
      end else if (pick < 85) begin
        idle($urandom_range(1, 3));
        continue;
      end else if (pick < 90) begin
        idle($urandom_range(20, 400));
        continue;
      end
      gap();
    end
    idle(200);
  endtask

  // ==========================================================================
  // Bursts against a copy
  // ==========================================================================

  int      trials        = 0;
  int      kept_trials   = 0;
  int      came_round    = 0;
  int      lost_reports  = 0;
  int      load_wait_max = 0;
  int      load_wait_min = 0;
  realtime report_min    = -1;
  realtime report_max    = -1;
  realtime taken_min     = -1;
  realtime taken_max     = -1;

  // Figures of the copy that the last burst met
  function automatic void note_trial();
    realtime report;
    if (!copy_kept || replaced_time < 0) return;
    if (arrival_time < 0) begin
      lost_reports++;
      $display("CHECK ERROR requests at %0.3f ns: number %0d copied at %0.3f ns never reached the ring",
               $realtime, kept_seq, kept_end_time);
      return;
    end
    kept_trials++;
    report = arrival_time - replaced_time;
    if (report_min < 0 || report < report_min) report_min = report;
    if (report > report_max) report_max = report;
    if (taken_min < 0 || taken_time - copy_begin < taken_min) taken_min = taken_time - copy_begin;
    if (taken_time - copy_begin > taken_max) taken_max = taken_time - copy_begin;
    if (load_wait_min == 0 || load_wait < load_wait_min) load_wait_min = load_wait;
    if (load_wait > load_wait_max) load_wait_max = load_wait;
  endfunction

  // Each trial writes SNAP back to back from LEAD_FRAMES frames ahead of a
  // copy start until the sixteenth write after it, or until a write takes
  // the number of the request that the copy kept. The frame phase against
  // the copy start moves by one ring cycle every LOAD_PHASES trials. An epoch
  // of an odd number of symbols moves the copy start against the held word's
  // load by twice an odd number of cycles, so LOAD_PHASES trials in a row
  // meet every even load phase.
  task automatic burst_trials(input int count, input int epoch_symbols);
    logic [15:0] value;
    longint      target;
    longint      first_cycle;
    longint      give_up;
    int          slot = 0;
    int          lead = int'($ceil(LEAD_FRAMES * FRAME_CYCLES * 2 * RING_HALF_NS / period_ns));

    // Copy period
    frame(1'b1, EPOCH, 16'(epoch_symbols), value);
    idle(1);
    give_up = core_cycle + 4 * (DEFAULT_EPOCH + epoch_symbols) * SAMPLE_SPACING;
    while (copy_period != longint'(epoch_symbols * SAMPLE_SPACING)) begin
      if (core_cycle > give_up) begin
        $display("CHECK FAIL requests: copies do not start once an epoch of %0d symbols, last period %0d cycles",
                 epoch_symbols, copy_period);
        $fatal(1);
      end
      @(negedge ring_clk);
    end

    for (int trial = 0; trial < count; trial++) begin
      int writes = 0;
      int after  = 0;

      // Start ahead of the next copy
      target = copy_cycle + copy_period;
      while (target - lead <= core_cycle) target += copy_period;
      while (core_cycle < target - lead) @(negedge ring_clk);
      note_trial();
      idle(trial / LOAD_PHASES % FRAME_CYCLES);
      first_cycle = core_cycle;
      trials++;

      while (writes < WRITES_MAX && after < WRITES_AFTER) begin
        slot = slot % 8 + 1;
        frame(1'b1, SNAP, 16'(slot), value);
        writes++;
        if (copy_cycle < first_cycle) continue;
        if ($realtime - RING_HALF_NS > copy_begin) after++;
        if (copy_kept && dut.u_ring_node.snap_seq == kept_seq) begin
          if (arrival_time < 0) came_round++;
          break;
        end
      end
      idle(1);
    end

    // The next copy serves the last request.
    target = copy_cycle + copy_period;
    while (core_cycle < target - lead) @(negedge ring_clk);
    note_trial();
    idle(200);
  endtask

  // ==========================================================================
  // Run and verdict
  // ==========================================================================

  initial begin
    int    seed;
    int    count;
    int    epoch_symbols;
    string mode;
    string fault;

    if (!$value$plusargs("mode=%s", mode)) mode = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    process::self().srandom(seed);
    sample_seed = seed;

    if (mode != "random" && mode != "burst") begin
      $display("CHECK FAIL requests: unknown mode %s (+mode=random or burst)", mode);
      $fatal(1);
    end
    if (period_ns <= 0 || period_ns > PERIOD_MAX_NS) begin
      $display("CHECK FAIL requests: core period %0.3f ns outside 0 to %0.1f ns (+period_ns)", period_ns, PERIOD_MAX_NS);
      $fatal(1);
    end

    #100 core_rst_n = 1'b1;
    #37  ring_rst_n = 1'b1;
    @(negedge ring_clk);
    wait_core_up();
    idle(20);

    // Random operations
    if (mode == "random") begin
      if (!$value$plusargs("ops=%d", count)) count = 0;
      random_operations(count);
      $display("FIGURE requests seed %0d: %0d operations, %0d checks, SNAP %0d requests %0d served %0d skips, TAP %0d requests %0d served %0d skips, %0d ring resets, %0d core resets",
               seed, operations, checks, snap_requests, snap_serves, snap_skips,
               tap_requests, tap_serves, tap_skips, ring_resets, core_resets);
    end

    // Bursts against a copy. The epoch is an odd number of symbols and at
    // least EPOCH_MIN_NS long, which leaves room for a burst and the report
    // that follows it.
    if (mode == "burst") begin
      if (!$value$plusargs("trials=%d", count)) count = LOAD_PHASES * FRAME_CYCLES;
      epoch_symbols = int'($ceil(EPOCH_MIN_NS / (SAMPLE_SPACING * period_ns))) | 1;
      samples_on    = 1'b1;
      burst_trials(count, epoch_symbols);
      $display("FIGURE requests burst: %0d trials at %0.3f ns, epoch %0d symbols, %0d checks, SNAP %0d requests %0d served, %0d copies of a replaced request",
               trials, period_ns, epoch_symbols, checks, snap_requests, snap_serves, kept_trials);
      $display("FIGURE requests burst: replacing request taken %0.1f to %0.1f ns after the copy start, held word loaded %0d to %0d cycles after the copy",
               taken_min, taken_max, load_wait_min, load_wait_max);
      $display("FIGURE requests burst: number in the ring's copy %0.1f to %0.1f ns after the replacing write, %0d numbers round before it",
               report_min, report_max, came_round);
    end

`ifdef REPORTED_NUMBERS
    $display("COVER requests: writes with the skip base a cycle behind the copy SNAP %0d TAP %0d, writes before the first copy %0d",
             snap_stale_base, tap_stale_base, before_copy);
`endif
    $display("RESULT requests: false_done %0d false_ready %0d stuck_snap %0d stuck_tap %0d",
             false_done, false_ready, stuck_snap, stuck_tap);

    // Verdict
    if (false_done + false_ready + stuck_snap + stuck_tap != 0)
      fault = $sformatf("false_done %0d false_ready %0d stuck_snap %0d stuck_tap %0d",
                        false_done, false_ready, stuck_snap, stuck_tap);
    else if (checks == 0)
      fault = "no readback was judged";
    else if (mode == "random")
      fault = random_fault();
    else
      fault = burst_fault();

    if (fault == "") begin
      $display("CHECK PASS requests");
      $finish;
    end
    $display("CHECK FAIL requests: %s", fault);
    $fatal(1);
  end

  function automatic string random_fault();
    if (operations == 0)
      return "no operations ran (+ops)";
    if (snap_requests == 0 || tap_requests == 0)
      return "no SNAP or no TAP_SEL request was made";
    if (snap_serves == 0 || tap_serves == 0)
      return "no SNAP or no TAP_SEL request was served";
    if (snap_skips == 0 || tap_skips == 0)
      return "no SNAP or no TAP_SEL request met the core's number";
    return "";
  endfunction

  // The worst phase takes the replacing request within a ring cycle of the
  // copy start and loads the held word a whole period after the copy ends.
  // Epochs of an even number of cycles come within one cycle of that load.
  function automatic string burst_fault();
    if (trials == 0)
      return "no trial ran (+trials)";
    if (lost_reports != 0)
      return $sformatf("%0d copied numbers never reached the ring", lost_reports);
    if (kept_trials == 0)
      return "no copy was replaced after its start";
    if (snap_serves == 0)
      return "no SNAP request was served";
    if (taken_min > 2 * RING_HALF_NS)
      return $sformatf("the first replacing request came %0.1f ns or more after a copy start, short of the worst phase", taken_min);
    if (load_wait_max < HELD_CYCLES - 1)
      return $sformatf("the latest held-word load came %0d cycles after a copy, short of the worst phase", load_wait_max);
    return "";
  endfunction

endmodule
