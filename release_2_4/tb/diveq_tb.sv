// ============================================================================
// diveq_tb.sv : self-checking top-level testbench of diveq_top
// ============================================================================

module diveq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SAMPLE_LINES    = 1 << 20;
  localparam int CONTROL_LINES   = 1 << 14;
  localparam int SYMBOL_LINES    = 1 << 18;
  localparam int MARK_LINES      = 64;
  localparam int RESET_CYCLES    = 16;
  localparam int STEPS           = 6;
  localparam int MISSING_MAX     = 16;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int RING_NODES      = 5;
  localparam int LOG_SIZE        = 16;
  localparam int RACE_LINES      = 64;
  localparam int END_LINES       = 1024;
  localparam int STOP_LINES      = 4096;

  // cycles from a raced CLEAR to the swap it meets
  localparam int RACE_REACH      = 100;

  // The evaluation after symbol m is registered at edge 16 after the slice's
  // filter output register takes m (Specification, section 12.3), and m
  // leaves the east port four cycles after the combiner input register
  // takes it at edge 1 (Interface, section 6.1). The evaluation that swaps
  // the roles follows the symbol that leaves APPLY_SYMBOLS - 1 symbols ahead
  // of the one with k = 64.
  localparam int EVALUATION_EDGE = 16;
  localparam int EAST_EDGE       = 5;
  localparam int APPLY_SYMBOLS   = 3;

  // core edges after the ring edge of word 3 at which CLEAR bit 1 may act
  localparam int CLEAR_FIRST     = 5;
  localparam int CLEAR_LAST      = 6;

  // A switch ends within 50,000 cycles of its trigger (Specification,
  // section 7.5).
  localparam int SWITCH_LIMIT    = 50_000;

  // Latency from the west port stamp of the sample that completes a symbol's
  // pair to its soft symbol: 8 cycles from the west port register to the
  // feeder's smp_valid register, 1 more to the slice's input register, at
  // most 17 to the filter output and 5 to the east port (Specification,
  // section 14.2). The feeder starts as a pair completes, so at full rate no
  // read waits longer.
  localparam int WEST_TO_FEEDER  = 8;
  localparam int FEEDER_TO_SLICE = 1;
  localparam int SLICE_TO_OUTPUT = 17;
  localparam int LATENCY_LIMIT   = WEST_TO_FEEDER + FEEDER_TO_SLICE + SLICE_TO_OUTPUT + EAST_EDGE;

  // Words that enter within four ring edges of a release still meet the
  // synchronizer and the two reset register stages, so they may be dropped.
  localparam int RING_RELEASE    = 4;

  // A stopped core clock starts again three ring edges after the last frame
  // of the stop has left the ring. The last slice node drops its busy flag
  // two ring edges after it takes word 3, and the clock must not start before
  // the second ring edge after that.
  localparam int RESTART_EDGES   = 3;
  localparam int STOP_RING_MAX   = 200;

  // A reset line of a stop waits for the ring to be idle and holds this many
  // ring cycles before the next line, past the four edges at which a node
  // still drops words after a release.
  localparam int STOP_RESET_GAP  = 8;

  localparam real RING_HALF_NS   = 20.0;
  localparam real RING_OFFSET_NS = 3.3;
  localparam real PULSE_NS       = 1.0;

  localparam logic [3:0] OP_WRITE        = 4'd0;
  localparam logic [3:0] OP_READ         = 4'd1;
  localparam logic [3:0] OP_CORE_ASSERT  = 4'd2;
  localparam logic [3:0] OP_CORE_RELEASE = 4'd3;
  localparam logic [3:0] OP_RING_ASSERT  = 4'd4;
  localparam logic [3:0] OP_RING_RELEASE = 4'd5;
  localparam logic [3:0] OP_MARK         = 4'd6;
  localparam logic [3:0] OP_WINDOW_START = 4'd7;
  localparam logic [3:0] OP_WINDOW_END   = 4'd8;
  localparam logic [3:0] OP_END          = 4'd9;
  localparam logic [3:0] OP_TEST_MODE    = 4'd10;
  localparam logic [3:0] OP_CORE_PULSE   = 4'd11;
  localparam logic [3:0] OP_READ_EITHER  = 4'd12;
  localparam logic [3:0] OP_RACE         = 4'd13;
  localparam logic [3:0] OP_CLOCK_STOP   = 4'd14;
  localparam logic [3:0] OP_SHORT_RESET  = 4'd15;

  localparam logic [7:0] FORCE_ADDRESS    = 8'h0D;
  localparam logic [7:0] CLEAR_ADDRESS    = 8'h0F;
  localparam logic [7:0] SWITCHES_ADDRESS = 8'h15;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns     = 6.666;
  logic core_clk      = 1'b0;
  logic ring_clk      = 1'b0;
  bit   clock_stopped = 1'b0;

  // verilator lint_off ZERODLY
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0 * 1ns);
      core_clk = ~core_clk;
      if (!core_clk && stop_due()) begin
        hold_clock();
        core_clk = 1'b1;
      end
    end
  end
  // verilator lint_on ZERODLY

  initial begin
    #(RING_OFFSET_NS * 1ns);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS * 1ns);
      ring_clk = 1'b0;
      #(RING_HALF_NS * 1ns);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        test_mode  = 1'b0;
  logic [19:0] sample_data [4];
  logic [3:0]  sample_valid = '0;
  logic [7:0]  ring_word = '0;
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
    .smp0_data      (sample_data[0]),
    .smp0_valid     (sample_valid[0]),
    .smp1_data      (sample_data[1]),
    .smp1_valid     (sample_valid[1]),
    .smp2_data      (sample_data[2]),
    .smp2_valid     (sample_valid[2]),
    .smp3_data      (sample_data[3]),
    .smp3_valid     (sample_valid[3]),
    .sym0_data      (sym0_data),
    .sym0_valid     (sym0_valid),
    .sym1_data      (sym1_data),
    .sym1_valid     (sym1_valid),
    .ring_in_data   (ring_word),
    .ring_in_valid  (ring_word_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (5'b00000),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string       test_name;
  string       case_root;
  int          steps     = STEPS;
  string       case_path;
  logic [31:0] counts [4];
  logic [63:0] sample_lines [SAMPLE_LINES];
  logic [79:0] control_lines [CONTROL_LINES];
  logic [39:0] symbol0_lines [SYMBOL_LINES];
  logic [39:0] symbol1_lines [SYMBOL_LINES];
  logic [31:0] ready0_lines [SYMBOL_LINES];
  logic [31:0] ready1_lines [SYMBOL_LINES];
  bit          latency_checked = 1'b0;
  int          sample_count;
  int          control_count;
  int          symbol_count [2];

  function automatic logic [39:0] expected_symbol(int carrier, int index);
    return (carrier == 0) ? symbol0_lines[index] : symbol1_lines[index];
  endfunction

  function automatic int ready_stamp(int carrier, int index);
    return int'((carrier == 0) ? ready0_lines[index] : ready1_lines[index]);
  endfunction

  function automatic logic [3:0] symbol_segment(int carrier, int index);
    logic [39:0] line;

    line = expected_symbol(carrier, index);
    return line[39:36];
  endfunction

  function automatic int control_cycle(int index);
    return int'(control_lines[index][79:48]);
  endfunction

  function automatic logic [3:0] control_op(int index);
    return control_lines[index][47:44];
  endfunction

  function automatic bit ring_op(logic [3:0] op);
    return op == OP_WRITE || op == OP_READ || op == OP_READ_EITHER;
  endfunction

  // A mark stamped with a FORCE write for its carrier is the trigger of a
  // forced switch, any other mark that of a fade.
  function automatic bit forced_mark(int index);
    logic [79:0] line;
    int          first;
    int          last;

    first = index;
    while (first > 0 && control_cycle(first - 1) == control_cycle(index)) begin
      first--;
    end
    last = index;
    while (last + 1 < control_count && control_cycle(last + 1) == control_cycle(index)) begin
      last++;
    end
    for (int i = first; i <= last; i++) begin
      line = control_lines[i];
      if (line[47:44] == OP_WRITE && line[43:40] == 4'd0 && line[39:32] == FORCE_ADDRESS &&
          line[16 + int'(control_lines[index][16])]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int cycle    = -1;
  bit finished = 1'b0;

  task automatic fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR at cycle %0d: %s", cycle, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ==========================================================================
  // Core clock edges
  // ==========================================================================

  bit  running            = 1'b0;
  real edge_time_ns       = 0.0;
  real first_edge_ns      = 0.0;
  real measured_period_ns = 0.0;

  always @(posedge core_clk) begin
    if (running) begin
      cycle = cycle + 1;
    end
    edge_time_ns = $realtime / 1ns;
    if (cycle == 0) begin
      first_edge_ns = edge_time_ns;
    end
    if (cycle == 1) begin
      measured_period_ns = edge_time_ns - first_edge_ns;
    end
  end

  // ==========================================================================
  // Core side state
  // ==========================================================================

  int         sample_index   = 0;
  int         control_index  = 0;
  int         watchdog_cycle = 0;
  bit         end_reached    = 1'b0;
  logic [3:0] segment        = 4'd0;
  int         ring_resets    = 0;

  int symbol_index [2];
  int last_symbol_cycle [2];
  bit symbol_seen [2];

  bit window_open    = 1'b0;
  bit window_closed  = 1'b0;
  int window_start   = 0;
  int window_end     = 0;
  int window_symbols [2];

  int         short_width_ps  = 0;
  int         short_offset_ps = 0;
  int         short_resets    = 0;
  event       short_reset_due;

  bit         pulse_armed   = 1'b0;
  bit         pulse_waiting = 1'b0;
  int         pulse_carrier = 0;
  int         pulse_offset  = 0;
  int         pulse_cycle   = 0;

  int latency_max       = 0;
  int latency_symbols   = 0;

  int mark_count        = 0;
  int mark_carrier [MARK_LINES];
  int mark_passes [MARK_LINES];
  int mark_cycle [MARK_LINES];
  bit mark_forced [MARK_LINES];
  bit mark_closed [MARK_LINES];
  int switch_cycles_max = 0;

  int end_count [2];
  int swap_cycle [2][END_LINES];
  int east_cycle [2][APPLY_SYMBOLS];

  int          race_count = 0;
  int          race_line [RACE_LINES];
  logic [1:0]  race_carriers [RACE_LINES];
  int          race_word3 [RACE_LINES];
  bit          race_taken [RACE_LINES];
  bit          race_read [RACE_LINES];
  logic [15:0] race_value [RACE_LINES];

  int stop_count    = 0;
  int stop_index    = 0;
  int stop_cycles [STOP_LINES];
  int stop_ring_max = 0;
  bit stop_line [CONTROL_LINES];

  // ==========================================================================
  // Ring side state
  // ==========================================================================

  int         ring_index      = 0;
  int         frame_id        = 0;
  int         frame_word      = 0;
  bit         frame_active    = 1'b0;
  int         frames_started  = 0;
  int         frames_finished = 0;
  logic [7:0] frame_output [CONTROL_LINES][4];
  logic [3:0] frame_output_valid [CONTROL_LINES];
  bit         frame_touched [CONTROL_LINES];

  // ==========================================================================
  // Loading
  // ==========================================================================

  // Each race line names the CLEAR write stamped in the same cycle.
  task automatic find_races();
    logic [79:0] line;
    int          write;

    for (int i = 0; i < control_count; i++) begin
      if (control_op(i) == OP_RACE) begin
        write = -1;
        for (int j = i - 1; j >= 0 && control_cycle(j) == control_cycle(i); j--) begin
          line = control_lines[j];
          if (line[47:44] == OP_WRITE && line[43:40] == 4'd0 &&
              line[39:32] == CLEAR_ADDRESS) begin
            write = j;
          end
        end
        if (write < 0 || race_count == RACE_LINES) begin
          fail($sformatf("race line %0d follows no CLEAR in its cycle, or races overflow", i));
          return;
        end
        race_line[race_count]     = write;
        race_carriers[race_count] = control_lines[i][17:16];
        race_taken[race_count]    = 1'b0;
        race_read[race_count]     = 1'b0;
        race_count++;
      end
    end
  endtask

  // The lines after a stop line in its cycle are worked through while the
  // clock is stopped.
  task automatic find_stops();
    for (int i = 0; i < control_count; i++) begin
      stop_line[i] = stop_count > 0 && control_cycle(i) == stop_cycles[stop_count - 1] &&
                     control_op(i) != OP_CLOCK_STOP;
      if (control_op(i) == OP_CLOCK_STOP) begin
        if (stop_count == STOP_LINES ||
            (stop_count > 0 && control_cycle(i) <= stop_cycles[stop_count - 1])) begin
          fail($sformatf("clock stop of control line %0d repeats a cycle or overflows", i));
          return;
        end
        stop_cycles[stop_count] = control_cycle(i);
        stop_count++;
      end
    end
  endtask

  // Every run of release 2.4 stands in one folder. A run that checks the
  // latency of its symbols has a file of ready stamps for each carrier.
  function automatic bit case_file(string name);
    int handle;

    handle = $fopen({case_path, name}, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors();
    int last_stamp;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no run selected, +test=<name> is missing");
      return;
    end
    void'($value$plusargs("steps=%d", steps));
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases_2_4";
    end
    case_path = {case_root, "/", test_name, "/"};

    for (int i = 0; i < 4; i++) begin
      counts[i] = '1;
    end
    $readmemh({case_path, "count.hex"}, counts);
    if ($isunknown(counts[0]) || counts[0] > SAMPLE_LINES || $isunknown(counts[1]) ||
        counts[1] > CONTROL_LINES || $isunknown(counts[2]) || counts[2] > SYMBOL_LINES ||
        $isunknown(counts[3]) || counts[3] > SYMBOL_LINES) begin
      fail({case_path, "count.hex is missing, short or exceeds the bench's arrays"});
      return;
    end
    sample_count    = int'(counts[0]);
    control_count   = int'(counts[1]);
    symbol_count[0] = int'(counts[2]);
    symbol_count[1] = int'(counts[3]);

    if (sample_count > 0) begin
      $readmemh({case_path, "samples.hex"}, sample_lines, 0, sample_count - 1);
    end
    if (control_count > 0) begin
      $readmemh({case_path, "control.hex"}, control_lines, 0, control_count - 1);
    end
    if (symbol_count[0] > 0) begin
      $readmemh({case_path, "sym0.hex"}, symbol0_lines, 0, symbol_count[0] - 1);
    end
    if (symbol_count[1] > 0) begin
      $readmemh({case_path, "sym1.hex"}, symbol1_lines, 0, symbol_count[1] - 1);
    end
    latency_checked = case_file("ready0.hex") && case_file("ready1.hex");
    if (latency_checked && symbol_count[0] > 0) begin
      $readmemh({case_path, "ready0.hex"}, ready0_lines, 0, symbol_count[0] - 1);
    end
    if (latency_checked && symbol_count[1] > 0) begin
      $readmemh({case_path, "ready1.hex"}, ready1_lines, 0, symbol_count[1] - 1);
    end

    find_races();
    find_stops();

    last_stamp = 0;
    if (sample_count > 0) begin
      last_stamp = int'(sample_lines[sample_count - 1][63:32]);
    end
    if (control_count > 0 && control_cycle(control_count - 1) > last_stamp) begin
      last_stamp = control_cycle(control_count - 1);
    end
    watchdog_cycle = last_stamp + WATCHDOG_MARGIN;

    $display("run %s: %0d samples, %0d control lines, %0d and %0d symbols, %s",
             test_name, sample_count, control_count, symbol_count[0], symbol_count[1],
             $sformatf("watchdog at cycle %0d, from %s", watchdog_cycle, case_root));
  endtask

  // ==========================================================================
  // Stimulus of one cycle
  // ==========================================================================

  task automatic present_samples(int stamp);
    logic [63:0] line;
    int          branch;

    for (int b = 0; b < 4; b++) begin
      sample_data[b] = '0;
    end
    sample_valid = '0;

    while (sample_index < sample_count && int'(sample_lines[sample_index][63:32]) <= stamp) begin
      line   = sample_lines[sample_index];
      branch = int'(line[31:30]);
      if (int'(line[63:32]) < stamp || sample_valid[branch]) begin
        fail($sformatf("samples.hex line %0d is out of order or repeats branch %0d",
                       sample_index, branch));
        return;
      end
      sample_valid[branch] = 1'b1;
      sample_data[branch]  = line[19:0];
      sample_index++;
    end
  endtask

  task automatic execute_control(int index);
    logic [79:0] line;

    line = control_lines[index];
    case (line[47:44])
      OP_WRITE, OP_READ, OP_READ_EITHER, OP_RACE, OP_CLOCK_STOP: begin
      end

      OP_CORE_ASSERT: begin
        core_rst_n = 1'b0;
        segment    = segment + 4'd1;
      end

      OP_CORE_RELEASE: begin
        core_rst_n = 1'b1;
      end

      OP_RING_ASSERT: begin
        ring_rst_n = 1'b0;
        ring_resets++;
      end

      OP_RING_RELEASE: begin
        ring_rst_n = 1'b1;
      end

      OP_MARK: begin
        if (mark_count == MARK_LINES) begin
          fail("more switch marks than the bench holds");
          return;
        end
        mark_carrier[mark_count] = int'(line[16]);
        mark_passes[mark_count]  = int'(line[19:17]);
        mark_cycle[mark_count]   = int'(line[79:48]);
        mark_forced[mark_count]  = forced_mark(index);
        mark_closed[mark_count]  = 1'b0;
        mark_count++;
      end

      OP_WINDOW_START: begin
        window_open       = 1'b1;
        window_start      = int'(line[79:48]);
        window_symbols[0] = 0;
        window_symbols[1] = 0;
      end

      OP_WINDOW_END: begin
        window_open   = 1'b0;
        window_closed = 1'b1;
        window_end    = int'(line[79:48]);
      end

      OP_END: begin
        end_reached = 1'b1;
      end

      OP_TEST_MODE: begin
        test_mode = line[16];
      end

      OP_CORE_PULSE: begin
        pulse_armed   = 1'b1;
        pulse_carrier = int'(line[16]);
        pulse_offset  = int'(line[31:24]);
      end

      OP_SHORT_RESET: begin
        short_width_ps  = int'(line[31:16]);
        short_offset_ps = int'(line[15:0]);
        segment         = segment + 4'd1;
        short_resets++;
        -> short_reset_due;
      end

      default: begin
        fail($sformatf("control.hex line %0d has unknown operation %0d", index, line[47:44]));
      end
    endcase
  endtask

  task automatic present_controls(int stamp);
    while (control_index < control_count && control_cycle(control_index) <= stamp &&
           !stop_line[control_index]) begin
      if (control_cycle(control_index) < stamp) begin
        fail($sformatf("control.hex line %0d is out of order", control_index));
        return;
      end
      execute_control(control_index);
      control_index++;
    end
  endtask

  task automatic present_cycle(int stamp);
    present_samples(stamp);
    present_controls(stamp);
  endtask

  // ==========================================================================
  // Soft symbols
  // ==========================================================================

  // Entries of segments before the current one were in flight at a core
  // reset, and up to MISSING_MAX of each may never appear. Returns how many
  // stand first in the carrier's list, or -1 if a segment lost more.
  function automatic int lost_symbols(int carrier);
    logic [3:0] lost_segment;
    int         run;
    int         lost;

    run  = 0;
    lost = 0;
    for (int i = symbol_index[carrier]; i < symbol_count[carrier]; i++) begin
      if (symbol_segment(carrier, i) == segment) begin
        break;
      end
      if (run == 0 || symbol_segment(carrier, i) != lost_segment) begin
        lost_segment = symbol_segment(carrier, i);
        run          = 0;
      end
      run++;
      if (run > MISSING_MAX) begin
        return -1;
      end
      lost++;
    end
    return lost;
  endfunction

  function automatic bit carrier_complete(int carrier);
    int lost;

    lost = lost_symbols(carrier);
    return lost >= 0 && symbol_index[carrier] + lost == symbol_count[carrier];
  endfunction

  function automatic bit segment_start(int carrier);
    int index;

    index = symbol_index[carrier];
    if (index == 0) begin
      return 1'b1;
    end
    return symbol_segment(carrier, index - 1) != symbol_segment(carrier, index);
  endfunction

  // A mark ends at the symbol with k = 64 that follows as many others as
  // bits 3:1 of its data give, for a switch that waits for a running
  // crossfade to end first.
  task automatic close_marks(int carrier);
    string kind;

    for (int m = 0; m < mark_count; m++) begin
      if (!mark_closed[m] && mark_carrier[m] == carrier && mark_passes[m] > 0) begin
        mark_passes[m]--;
      end else if (!mark_closed[m] && mark_carrier[m] == carrier) begin
        mark_closed[m] = 1'b1;
        if (cycle - mark_cycle[m] > SWITCH_LIMIT) begin
          fail($sformatf("the switch marked at cycle %0d on carrier %0d ends %0d cycles later",
                         mark_cycle[m], carrier, cycle - mark_cycle[m]));
          return;
        end
        if (cycle - mark_cycle[m] > switch_cycles_max) begin
          switch_cycles_max = cycle - mark_cycle[m];
        end
        kind = mark_forced[m] ? "forced" : "fade";
        $display("switch on carrier %0d, %s: trigger at cycle %0d, end at cycle %0d", carrier,
                 kind, mark_cycle[m], cycle);
        $display("FIGURE switch_cycles_carrier%0d_%s %0d", carrier, kind, cycle - mark_cycle[m]);
      end
    end
  endtask

  task automatic check_carrier(int carrier, logic valid, logic [31:0] data);
    logic [39:0] line;
    string       place;
    int          lost;
    int          latency;

    if ($isunknown(valid)) begin
      fail($sformatf("sym%0d_valid is unknown", carrier));
      return;
    end
    if (!valid) begin
      return;
    end
    if ($isunknown(data)) begin
      fail($sformatf("sym%0d_data is unknown while valid: %h", carrier, data));
      return;
    end

    // spacing
    if (symbol_seen[carrier] && cycle - last_symbol_cycle[carrier] < steps) begin
      fail($sformatf("carrier %0d symbols %0d cycles apart, at least %0d expected", carrier,
                     cycle - last_symbol_cycle[carrier], steps));
      return;
    end
    symbol_seen[carrier]       = 1'b1;
    last_symbol_cycle[carrier] = cycle;

    // compare
    lost = lost_symbols(carrier);
    if (lost < 0) begin
      fail($sformatf("more than %0d symbols of segment %0d missing on carrier %0d", MISSING_MAX,
                     symbol_segment(carrier, symbol_index[carrier]), carrier));
      return;
    end
    symbol_index[carrier] += lost;
    if (symbol_index[carrier] >= symbol_count[carrier]) begin
      fail($sformatf("carrier %0d symbol %h after all %0d expected symbols", carrier, data,
                     symbol_count[carrier]));
      return;
    end
    line = expected_symbol(carrier, symbol_index[carrier]);
    if (line[39:36] != segment) begin
      fail($sformatf("carrier %0d symbol %0d belongs to segment %0d, the core is in segment %0d",
                     carrier, symbol_index[carrier], line[39:36], segment));
      return;
    end
    if (data !== line[31:0]) begin
      place = "";
      if (segment_start(carrier)) begin
        place = ", its first";
      end
      fail($sformatf("carrier %0d symbol %0d (segment %0d%s): got %h, expected %h", carrier,
                     symbol_index[carrier], segment, place, data, line[31:0]));
      return;
    end
    // latency from the west port
    if (latency_checked) begin
      latency = cycle - ready_stamp(carrier, symbol_index[carrier]);
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("carrier %0d symbol %0d leaves %0d cycles after the west port stamp %0d %s %0d",
                       carrier, symbol_index[carrier], latency,
                       ready_stamp(carrier, symbol_index[carrier]), "of its pair, more than",
                       LATENCY_LIMIT));
        return;
      end
      latency_max = (latency > latency_max) ? latency : latency_max;
      latency_symbols++;
    end
    symbol_index[carrier]++;
    for (int i = APPLY_SYMBOLS - 1; i > 0; i--) begin
      east_cycle[carrier][i] = east_cycle[carrier][i - 1];
    end
    east_cycle[carrier][0] = cycle;

    // reset pulse
    if (pulse_armed && carrier == pulse_carrier) begin
      pulse_armed   = 1'b0;
      pulse_waiting = 1'b1;
      pulse_cycle   = cycle + pulse_offset;
    end

    // figures
    if (window_open) begin
      window_symbols[carrier]++;
    end
    if (line[32]) begin
      close_marks(carrier);
      if (end_count[carrier] < END_LINES) begin
        swap_cycle[carrier][end_count[carrier]] = east_cycle[carrier][APPLY_SYMBOLS - 1] +
                                                  EVALUATION_EDGE - EAST_EDGE;
      end
      end_count[carrier]++;
    end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  function automatic bit ring_idle();
    int index;

    index = ring_index;
    while (index < control_count && !ring_op(control_op(index))) begin
      index++;
    end
    if (index < control_count && control_cycle(index) <= cycle) begin
      return 1'b0;
    end
    return !frame_active && frames_finished == frames_started;
  endfunction

  // ==========================================================================
  // Count clears raced against switches
  // ==========================================================================

  // The clear acts at the fifth or sixth core edge after the ring edge of
  // word 3. A swap at an earlier edge is cleared, one at a later edge is
  // counted, and one in the cycle of the clear leaves its count at 1, so a
  // swap at the fifth edge may read 0 or 1 (Interface, section 4.3). The
  // races of a carrier must also take swaps at both edges, so that one of
  // them meets the clear in its own cycle, and count no swap ahead of one
  // that they clear.
  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  // Core edges from the ring edge of word 3 of a race to the nearest swap
  function automatic int race_distance(int race, int carrier);
    int nearest;

    nearest = RACE_REACH + 1;
    for (int e = 0; e < end_count[carrier]; e++) begin
      if (magnitude(swap_cycle[carrier][e] - race_word3[race]) < magnitude(nearest)) begin
        nearest = swap_cycle[carrier][e] - race_word3[race];
      end
    end
    return nearest;
  endfunction

  task automatic check_races();
    int    distance;
    int    count;
    int    cleared_max [2];
    int    counted_min [2];
    bit    raced [2];
    bit    met [2][CLEAR_FIRST:CLEAR_LAST];
    string outcome;

    for (int c = 0; c < 2; c++) begin
      cleared_max[c] = -RACE_REACH - 1;
      counted_min[c] = RACE_REACH + 1;
      raced[c]       = 1'b0;
      for (int e = CLEAR_FIRST; e <= CLEAR_LAST; e++) begin
        met[c][e] = 1'b0;
      end
      if (end_count[c] > END_LINES) begin
        fail($sformatf("more switch ends on carrier %0d than the bench holds", c));
        return;
      end
    end

    for (int r = 0; r < race_count; r++) begin
      if (!race_taken[r] || !race_read[r]) begin
        fail($sformatf("the CLEAR of control line %0d was not taken or not read back",
                       race_line[r]));
        return;
      end
      for (int c = 0; c < 2; c++) begin
        if (race_carriers[r][c]) begin
          distance = race_distance(r, c);
          count    = (c == 0) ? int'(race_value[r][7:0]) : int'(race_value[r][15:8]);
          $display("count race, control line %0d, carrier %0d: %s", race_line[r], c,
                   $sformatf("swap at edge %0d after word 3 at cycle %0d, count %0d",
                             distance, race_word3[r], count));
          if (magnitude(distance) > RACE_REACH) begin
            fail($sformatf("the CLEAR of control line %0d meets no switch of carrier %0d",
                           race_line[r], c));
            return;
          end
          if (count > 1 || (distance < CLEAR_FIRST && count != 0) ||
              (distance > CLEAR_FIRST && count != 1)) begin
            outcome = (distance < CLEAR_FIRST) ? "0" : (distance > CLEAR_FIRST) ? "1" : "0 or 1";
            fail($sformatf("carrier %0d counts %0d after the CLEAR of control line %0d %s",
                           c, count, race_line[r],
                           $sformatf("with its swap at edge %0d after word 3, expected %s",
                                     distance, outcome)));
            return;
          end
          raced[c] = 1'b1;
          if (distance >= CLEAR_FIRST && distance <= CLEAR_LAST) begin
            met[c][distance] = 1'b1;
          end
          if (count == 0 && distance > cleared_max[c]) begin
            cleared_max[c] = distance;
          end
          if (count == 1 && distance < counted_min[c]) begin
            counted_min[c] = distance;
          end
        end
      end
    end

    for (int c = 0; c < 2; c++) begin
      if (!raced[c]) begin
        continue;
      end
      if (cleared_max[c] > counted_min[c]) begin
        fail({$sformatf("carrier %0d: a swap at edge %0d after word 3 was cleared, ",
                        c, cleared_max[c]),
              $sformatf("one at edge %0d counted", counted_min[c])});
        return;
      end
      if (!met[c][CLEAR_FIRST] || !met[c][CLEAR_LAST]) begin
        fail($sformatf("carrier %0d: no race has its swap at edge %0d or at edge %0d after word 3",
                       c, CLEAR_FIRST, CLEAR_LAST));
        return;
      end
      $display("count clears on carrier %0d: %s", c,
               $sformatf("swaps up to edge %0d after word 3 cleared, from edge %0d counted",
                         cleared_max[c], counted_min[c]));
    end
  endtask

  task automatic finish_run();
    int kbaud [2];

    if (pulse_armed || pulse_waiting) begin
      fail("a core reset pulse never fired");
      return;
    end
    if (stop_index != stop_count) begin
      fail($sformatf("core_clk stopped %0d times of %0d", stop_index, stop_count));
      return;
    end
    if (window_open || (window_closed && window_end <= window_start)) begin
      fail("the rate window is not closed or is empty");
      return;
    end
    for (int m = 0; m < mark_count; m++) begin
      if (!mark_closed[m]) begin
        fail($sformatf("the switch marked at cycle %0d on carrier %0d never ended",
                       mark_cycle[m], mark_carrier[m]));
        return;
      end
    end

    if (window_closed) begin
      for (int c = 0; c < 2; c++) begin
        kbaud[c] = $rtoi(real'(window_symbols[c]) * 1.0e6 /
                         (real'(window_end - window_start) * measured_period_ns));
      end
      $display("window of %0d cycles at %.3f ns: %0d and %0d symbols", window_end - window_start,
               measured_period_ns, window_symbols[0], window_symbols[1]);
      $display("FIGURE kbaud_min %0d", (kbaud[0] < kbaud[1]) ? kbaud[0] : kbaud[1]);
    end
    if (mark_count > 0) begin
      $display("FIGURE switch_cycles_max %0d", switch_cycles_max);
    end
    if (latency_checked) begin
      $display("latency of %0d symbols from the west port checked against %0d cycles",
               latency_symbols, LATENCY_LIMIT);
      $display("FIGURE latency_max %0d", latency_max);
    end
    if (short_resets > 0) begin
      $display("%0d short core resets", short_resets);
    end
    if (stop_count > 0) begin
      $display("core_clk stopped %0d times, for at most %0d ring cycles", stop_count,
               stop_ring_max);
    end
    check_races();
    if (finished) begin
      return;
    end
    $display("FIGURE cycles %0d", cycle);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic watchdog();
    string state;

    state = "end of test not reached";
    if (end_reached) begin
      state = "end of test reached";
    end
    fail($sformatf("watchdog: %s, %0d of %0d and %0d of %0d symbols seen, %0d of %0d frames done",
                   state, symbol_index[0], symbol_count[0], symbol_index[1], symbol_count[1],
                   frames_finished, frames_started));
  endtask

  // ==========================================================================
  // Core sequence
  // ==========================================================================

  initial begin
    for (int b = 0; b < 4; b++) begin
      sample_data[b] = '0;
    end
    for (int c = 0; c < 2; c++) begin
      symbol_index[c]      = 0;
      last_symbol_cycle[c] = 0;
      symbol_seen[c]       = 1'b0;
      window_symbols[c]    = 0;
      end_count[c]         = 0;
      for (int i = 0; i < APPLY_SYMBOLS; i++) begin
        east_cycle[c][i] = 0;
      end
    end
    load_vectors();

    // reset
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    running    = 1'b1;
    present_cycle(0);

    // cycles
    forever begin
      @(negedge core_clk);
      if (!core_rst_n && (sym0_valid !== 1'b0 || sym1_valid !== 1'b0)) begin
        fail("a soft symbol is valid while core_rst_n is low");
      end
      check_carrier(0, sym0_valid, sym0_data);
      check_carrier(1, sym1_valid, sym1_data);
      if (end_reached && carrier_complete(0) && carrier_complete(1) && ring_idle()) begin
        finish_run();
      end
      if (cycle >= watchdog_cycle) begin
        watchdog();
      end
      for (int m = 0; m < mark_count; m++) begin
        if (!mark_closed[m] && cycle - mark_cycle[m] > SWITCH_LIMIT) begin
          fail($sformatf("no switch within %0d cycles of the trigger at cycle %0d on carrier %0d",
                         SWITCH_LIMIT, mark_cycle[m], mark_carrier[m]));
        end
      end

      // A pulse shorter than the low phase reaches the flip-flops in test mode
      // without a clock edge while it lasts.
      if (pulse_waiting && cycle == pulse_cycle) begin
        pulse_waiting = 1'b0;
        core_rst_n    = 1'b0;
        segment       = segment + 4'd1;
        #(PULSE_NS * 1ns);
        core_rst_n = 1'b1;
      end
      present_cycle(cycle + 1);
    end
  end

  // ==========================================================================
  // Short core resets
  // ==========================================================================

  // A pulse of a few nanoseconds in the functional mode, from its offset
  // after the reset lines change for its stamped cycle
  initial begin
    forever begin
      @(short_reset_due);
      #(real'(short_offset_ps) * 1ps);
      core_rst_n = 1'b0;
      #(real'(short_width_ps) * 1ps);
      core_rst_n = 1'b1;
    end
  end

  // ==========================================================================
  // Clock stops
  // ==========================================================================

  function automatic bit stop_due();
    return running && stop_index < stop_count && cycle == stop_cycles[stop_index];
  endfunction

  task automatic wait_ring(ref int ring_cycles, input int edges);
    repeat (edges) begin
      @(posedge ring_clk);
      ring_cycles++;
      if (ring_cycles > STOP_RING_MAX) begin
        fail($sformatf("core_clk stopped at cycle %0d waits on the ring", cycle));
        return;
      end
    end
  endtask

  // The clock stays low after the edge of the stop's cycle while the lines of
  // the stop are worked through in order and until their frames have left
  // the ring. A reset line waits for the frames before it and acts in the
  // middle of a ring cycle. The clock starts a whole number of ring periods
  // later than it would have run on, so the ring edges keep their place
  // against the core edges that follow, as the vector files assume. The next
  // cycle's lines are presented half a period before the start.
  task automatic hold_clock();
    int  ring_cycles;
    real restart_ns;

    clock_stopped = 1'b1;
    ring_cycles   = 0;
    while (!finished && control_index < control_count && stop_line[control_index]) begin
      if (!ring_op(control_op(control_index))) begin
        do begin
          wait_ring(ring_cycles, 1);
        end while (!finished && (ring_index < control_index || frame_active ||
                                 frames_finished != frames_started));
        #(RING_HALF_NS / 2.0 * 1ns);
        execute_control(control_index);
        wait_ring(ring_cycles, STOP_RESET_GAP);
      end
      control_index++;
    end
    do begin
      wait_ring(ring_cycles, 1);
    end while (!finished && !ring_idle());
    wait_ring(ring_cycles, RESTART_EDGES);

    restart_ns = edge_time_ns + period_ns;
    while (restart_ns < $realtime / 1ns + period_ns / 2.0) begin
      restart_ns += 2.0 * RING_HALF_NS;
    end
    #((restart_ns - period_ns / 2.0 - $realtime / 1ns) * 1ns);
    present_controls(cycle + 1);
    #(period_ns / 2.0 * 1ns);
    if (ring_cycles > stop_ring_max) begin
      stop_ring_max = ring_cycles;
    end
    stop_index++;
    clock_stopped = 1'b0;
  endtask

  // ==========================================================================
  // Ring edges
  // ==========================================================================

  int ring_edge     = 0;
  int release_edges = 0;
  int resets_seen   = 0;

  bit entered_valid [LOG_SIZE];
  int entered_frame [LOG_SIZE];
  int entered_word [LOG_SIZE];
  bit quiet [LOG_SIZE];

  initial begin
    for (int i = 0; i < LOG_SIZE; i++) begin
      entered_valid[i] = 1'b0;
      entered_frame[i] = 0;
      entered_word[i]  = 0;
      quiet[i]         = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    int slot;

    ring_edge = ring_edge + 1;
    slot      = ring_edge % LOG_SIZE;

    if (!ring_rst_n) begin
      release_edges = 0;
    end else if (release_edges <= RING_RELEASE) begin
      release_edges = release_edges + 1;
    end
    quiet[slot] = !ring_rst_n || ring_resets != resets_seen || release_edges <= RING_RELEASE;
    resets_seen = ring_resets;

    entered_valid[slot] = ring_word_valid;
    entered_frame[slot] = frame_id;
    entered_word[slot]  = frame_word;

    // ring edge at which the top node takes word 3 of a raced CLEAR
    if (ring_word_valid && frame_word == 3 && ring_rst_n) begin
      for (int r = 0; r < race_count; r++) begin
        if (race_line[r] == frame_id) begin
          race_word3[r] = cycle;
          race_taken[r] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  function automatic logic [7:0] frame_word_value(int id, int word);
    logic [79:0] line;

    line = control_lines[id];
    case (word)
      0:       return {1'b0, line[47:44] == OP_WRITE, 3'b000, line[42:40]};
      1:       return line[39:32];
      2:       return (line[47:44] == OP_WRITE) ? line[31:24] : 8'h00;
      default: return (line[47:44] == OP_WRITE) ? line[23:16] : 8'h00;
    endcase
  endfunction

  // The addressed node sets done and every node before it takes one off the
  // hop, so a served frame leaves with hop 0.
  function automatic logic [7:0] expected_header(int id);
    logic [79:0] line;

    line = control_lines[id];
    if (int'(line[42:40]) < RING_NODES) begin
      return {1'b1, line[47:44] == OP_WRITE, 6'b000000};
    end
    return {1'b0, line[47:44] == OP_WRITE, 3'b000, line[42:40] - 3'(RING_NODES)};
  endfunction

  function automatic string frame_name(int id);
    logic [79:0] line;
    string       kind;

    line = control_lines[id];
    kind = "read";
    if (line[47:44] == OP_WRITE) begin
      kind = "write";
    end
    return $sformatf("ring %s of address %h at hop %0d (control line %0d, cycle %0d)", kind,
                     line[39:32], line[43:40], id, line[79:48]);
  endfunction

  function automatic bit frame_due(int id);
    real edge_ns;

    if (control_cycle(id) <= cycle) begin
      return 1'b1;
    end
    if (clock_stopped) begin
      return 1'b0;
    end
    edge_ns = edge_time_ns + real'(control_cycle(id) - cycle) * period_ns;
    return edge_ns < $realtime / 1ns + RING_HALF_NS;
  endfunction

  task automatic finish_frame(int id);
    logic [79:0] line;
    logic [15:0] value;
    bit          served;

    line   = control_lines[id];
    value  = {frame_output[id][2], frame_output[id][3]};
    served = frame_output_valid[id] == 4'b1111 && frame_output[id][0] == expected_header(id) &&
             frame_output[id][1] == line[39:32];
    frames_finished++;

    if (frame_touched[id] && !served) begin
      if ((line[47:44] == OP_READ && line[15:0] != 16'h0000) ||
          line[47:44] == OP_READ_EITHER) begin
        fail({frame_name(id), " was lost to a ring reset"});
      end else begin
        $display("note: %s was lost to a ring reset", frame_name(id));
      end
      return;
    end

    for (int w = 0; w < 4; w++) begin
      if (!frame_output_valid[id][w]) begin
        fail($sformatf("word %0d of %s did not leave %0d ring cycles after entering", w,
                       frame_name(id), RING_NODES));
        return;
      end
    end
    if (frame_output[id][0] != expected_header(id)) begin
      fail($sformatf("%s left with header %h, expected %h", frame_name(id), frame_output[id][0],
                     expected_header(id)));
      return;
    end
    if (frame_output[id][1] != line[39:32]) begin
      fail($sformatf("%s left with address %h", frame_name(id), frame_output[id][1]));
      return;
    end
    if (line[47:44] == OP_WRITE && value != line[31:16]) begin
      fail($sformatf("%s left with data %h instead of %h", frame_name(id), value, line[31:16]));
      return;
    end
    if (line[47:44] == OP_READ && ((value ^ line[31:16]) & line[15:0]) != 16'h0000) begin
      fail($sformatf("%s returned %h, expected %h under mask %h", frame_name(id), value,
                     line[31:16], line[15:0]));
      return;
    end
    if (line[47:44] == OP_READ_EITHER && value != line[31:16] && value != line[15:0]) begin
      fail($sformatf("%s returned %h, expected %h or %h", frame_name(id), value, line[31:16],
                     line[15:0]));
      return;
    end

    // The first SWITCHES read after a race gives its outcome.
    if (line[47:44] != OP_WRITE && line[43:40] == 4'd0 && line[39:32] == SWITCHES_ADDRESS) begin
      for (int r = 0; r < race_count; r++) begin
        if (race_taken[r] && !race_read[r] && race_line[r] < id) begin
          race_read[r]  = 1'b1;
          race_value[r] = value;
        end
      end
    end
  endtask

  task automatic check_ring_output();
    int entry;
    int slot;
    bit touched;

    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown");
      return;
    end
    if (!ring_rst_n && ring_out_valid) begin
      fail("ring_out_valid is high while ring_rst_n is low");
      return;
    end
    if (ring_out_valid && $isunknown(ring_out_data)) begin
      fail($sformatf("ring_out_data is unknown while valid: %h", ring_out_data));
      return;
    end

    entry = ring_edge - (RING_NODES - 1);
    if (entry < 0) begin
      return;
    end
    touched = !ring_rst_n || ring_resets != resets_seen;
    for (int e = entry; e <= ring_edge; e++) begin
      touched = touched || quiet[e % LOG_SIZE];
    end

    slot = entry % LOG_SIZE;
    if (entered_valid[slot]) begin
      frame_touched[entered_frame[slot]]                        |= touched;
      frame_output_valid[entered_frame[slot]][entered_word[slot]] = ring_out_valid;
      frame_output[entered_frame[slot]][entered_word[slot]]       = ring_out_data;
      if (entered_word[slot] == 3) begin
        finish_frame(entered_frame[slot]);
      end
    end else if (ring_out_valid && !touched) begin
      fail($sformatf("word %h on ring_out belongs to no frame", ring_out_data));
    end
  endtask

  task automatic start_frame();
    frame_id                     = ring_index;
    frame_word                   = 0;
    frame_active                 = 1'b1;
    frame_output_valid[frame_id] = 4'b0000;
    frame_touched[frame_id]      = 1'b0;
    ring_word_valid              = 1'b1;
    ring_word                    = frame_word_value(frame_id, 0);
    frames_started++;
    ring_index++;
  endtask

  task automatic drive_ring();
    if (frame_active) begin
      frame_word = frame_word + 1;
      if (frame_word == 4) begin
        frame_active    = 1'b0;
        ring_word_valid = 1'b0;
        ring_word       = 8'h00;
      end else begin
        ring_word = frame_word_value(frame_id, frame_word);
      end
      return;
    end

    while (ring_index < control_count && !ring_op(control_op(ring_index)) &&
           !(stop_line[ring_index] && ring_index >= control_index)) begin
      ring_index++;
    end
    if (running && ring_index < control_count && ring_op(control_op(ring_index)) &&
        frame_due(ring_index)) begin
      if (control_lines[ring_index][43] != 1'b0) begin
        fail({frame_name(ring_index), " has a hop beyond the header's field"});
        return;
      end
      start_frame();
    end else begin
      ring_word_valid = 1'b0;
      ring_word       = 8'h00;
    end
  endtask

  always @(negedge ring_clk) begin
    if (running) begin
      check_ring_output();
    end
    drive_ring();
  end

endmodule
