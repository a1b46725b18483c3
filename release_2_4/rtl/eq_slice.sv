// ============================================================================
// eq_slice.sv : equalizer slice, one per receive branch
// ============================================================================

module eq_slice #(
    parameter int MACS         = 3,
    parameter int LOOP_LATENCY = 7,
    parameter int SWAP_SYMBOLS = 10
) (
    input  logic        core_clk,
    input  logic        ring_clk,
    input  logic        core_rst_n,
    input  logic        ring_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [4:0]  scan_in,
    output logic [4:0]  scan_out,

    // samples in
    input  logic        smp_valid,
    input  logic [39:0] smp_data,

    // filter output
    output logic        eq_valid,
    output logic [31:0] eq_data,

    // decision in
    input  logic        dec_valid,
    input  logic        dec_hold,
    input  logic [31:0] dec_data,

    // register ring
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    // feedthroughs for the slice above
    input  logic [40:0] ft_smp_in,
    output logic [40:0] ft_smp_out,
    input  logic [33:0] ft_dec_in,
    output logic [33:0] ft_dec_out,
    input  logic [32:0] ft_eq_in,
    output logic [32:0] ft_eq_out,
    input  logic [8:0]  ft_ring_up_in,
    output logic [8:0]  ft_ring_up_out,
    input  logic [8:0]  ft_ring_dn_in,
    output logic [8:0]  ft_ring_dn_out,
    input  logic [3:0]  ft_ctl_in,
    output logic [3:0]  ft_ctl_out,
    input  logic [4:0]  ft_scan_up_in,
    output logic [4:0]  ft_scan_up_out,
    input  logic [4:0]  ft_scan_dn_in,
    output logic [4:0]  ft_scan_dn_out
);

    import slice_pkg::*;

    localparam int STEPS     = 18 / MACS;
    localparam int STEP_BITS = $clog2(STEPS);

    // Edge of the filter output register, counted from the round start
    localparam int FILTER_DEPTH = STEPS + MULTIPLY_STAGES + 2;

    // The sign of symbol j is taken in the last cycle before round
    // j + GRAD_DELAY and is queued one cycle after the error register loads,
    // so the error must load two cycles before that round starts. The delay
    // rests on the loop limit, not on LOOP_LATENCY, so a padded loop keeps it.
    localparam int GRAD_DELAY = (FILTER_DEPTH + LOOP_LIMIT + 2 + STEPS - 1) / STEPS;

    logic [STEP_BITS-1:0] step;
    logic                 symbol_start;
    logic                 round_active;
    logic                 output_load;
    logic [MACS*20-1:0]   grad_next;
    logic [MACS*24-1:0]   tap_stream;
    logic [MACS*24-1:0]   update_taps;
    logic                 update_start;
    logic                 swap_request;
    logic [15:0]          epochs;

    logic                 snap_command;
    logic                 tap_command;
    logic [23:0]          tap_value;
    logic [3:0]           tap_value_seq;
    logic [7:0]           snap_bank;
    logic [7:0]           snap_valid;
    logic [3:0]           snap_done_seq;

    logic                 ring_busy;
    ring_config_t         ring_config;
    ring_config_t         config_copy;
    logic                 snap_toggle;
    logic                 tap_toggle;
    logic                 core_busy;
    core_values_t         core_values;
    core_values_t         core_held;

    // Filter
    slice_filter #(
        .MACS       (MACS),
        .STEPS      (STEPS),
        .GRAD_DELAY (GRAD_DELAY)
    ) u_filter (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .smp_valid    (smp_valid),
        .smp_data     (smp_data),
        .tap_stream   (tap_stream),
        .step         (step),
        .symbol_start (symbol_start),
        .round_active (round_active),
        .grad_next    (grad_next),
        .output_load  (output_load),
        .eq_valid     (eq_valid),
        .eq_data      (eq_data)
    );

    // Tap banks
    slice_taps #(
        .MACS  (MACS),
        .STEPS (STEPS)
    ) u_taps (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .step          (step),
        .update_start  (update_start),
        .swap_request  (swap_request),
        .update_taps   (update_taps),
        .snap_command  (snap_command),
        .snap_slot     (config_copy.snap_slot),
        .snap_seq      (config_copy.snap_seq),
        .tap_command   (tap_command),
        .tap_slot      (config_copy.tap_slot),
        .tap_index     (config_copy.tap_index),
        .tap_seq       (config_copy.tap_seq),
        .tap_stream    (tap_stream),
        .tap_value     (tap_value),
        .tap_value_seq (tap_value_seq),
        .snap_bank     (snap_bank),
        .snap_valid    (snap_valid),
        .snap_done_seq (snap_done_seq)
    );

    // Adaptation
    slice_lms #(
        .MACS         (MACS),
        .STEPS        (STEPS),
        .LOOP_LATENCY (LOOP_LATENCY),
        .GRAD_DELAY   (GRAD_DELAY),
        .SWAP_SYMBOLS (SWAP_SYMBOLS)
    ) u_lms (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .step         (step),
        .symbol_start (symbol_start),
        .round_active (round_active),
        .output_load  (output_load),
        .eq_data      (eq_data),
        .dec_valid    (dec_valid),
        .dec_hold     (dec_hold),
        .dec_data     (dec_data),
        .grad_next    (grad_next),
        .tap_stream   (tap_stream),
        .config_step  (config_copy.step_size),
        .config_epoch (config_copy.epoch_length),
        .update_start (update_start),
        .swap_request (swap_request),
        .update_taps  (update_taps),
        .epochs       (epochs)
    );

    // Crossings
    assign core_values = '{
        tap_value:     tap_value,
        tap_seq:       tap_value_seq,
        snap_bank:     snap_bank,
        snap_valid:    snap_valid,
        snap_done_seq: snap_done_seq,
        epochs:        epochs
    };

    slice_crossing u_crossing (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .ring_busy    (ring_busy),
        .ring_config  (ring_config),
        .snap_toggle  (snap_toggle),
        .tap_toggle   (tap_toggle),
        .config_copy  (config_copy),
        .snap_command (snap_command),
        .tap_command  (tap_command),
        .core_values  (core_values),
        .core_busy    (core_busy),
        .core_held    (core_held)
    );

    // Ring node
    slice_ring_node #(
        .MIN_EPOCH (SWAP_SYMBOLS)
    ) u_ring_node (
        .clk          (ring_clk),
        .rst_n        (ring_rst_n),
        .core_rst_n   (core_rst_n),
        .test_mode    (test_mode),
        .in_valid     (ring_in_valid),
        .in_data      (ring_in_data),
        .out_valid    (ring_out_valid),
        .out_data     (ring_out_data),
        .config_busy  (ring_busy),
        .ring_config  (ring_config),
        .snap_toggle  (snap_toggle),
        .tap_toggle   (tap_toggle),
        .core_busy    (core_busy),
        .core_held    (core_held)
    );

    // Feedthroughs
    assign ft_smp_out     = ft_smp_in;
    assign ft_dec_out     = ft_dec_in;
    assign ft_eq_out      = ft_eq_in;
    assign ft_ring_up_out = ft_ring_up_in;
    assign ft_ring_dn_out = ft_ring_dn_in;
    assign ft_ctl_out     = ft_ctl_in;
    assign ft_scan_up_out = ft_scan_up_in;
    assign ft_scan_dn_out = ft_scan_dn_in;

    // Scan chains are stitched by the flow
    assign scan_out = '0;

    logic unused_test;
    assign unused_test = ^scan_in;

endmodule
