// ============================================================================
// command_miter.sv : crossings and tap banks against their mutant
// ============================================================================

// ----------------------------------------------------------------------------
// Unit
// ----------------------------------------------------------------------------

module command_unit
    import slice_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic [2:0]   step,
    input  logic         ring_busy,
    input  ring_config_t ring_config,
    input  logic         snap_toggle,
    input  logic         tap_toggle,
    input  logic         update_start,
    input  logic         swap_request,
    input  logic [71:0]  update_taps,
    input  logic [15:0]  epochs,
    output ring_config_t config_copy,
    output logic         snap_command,
    output logic         core_busy,
    output core_values_t core_held,
    output logic         core_running,
    output logic [71:0]  tap_stream,
    output core_values_t core_values
);

    logic tap_command;

    slice_crossing u_crossing (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .ring_busy (ring_busy),
        .ring_config (ring_config), .snap_toggle (snap_toggle), .tap_toggle (tap_toggle),
        .config_copy (config_copy), .snap_command (snap_command), .tap_command (tap_command),
        .core_values (core_values), .core_busy (core_busy), .core_held (core_held),
        .core_running (core_running)
    );

    slice_taps #(
        .MACS (3), .STEPS (6)
    ) u_taps (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .step (step), .update_start (update_start),
        .swap_request (swap_request), .update_taps (update_taps), .snap_command (snap_command),
        .snap_slot (config_copy.snap_slot), .snap_seq (config_copy.snap_seq),
        .tap_command (tap_command), .tap_slot (config_copy.tap_slot),
        .tap_index (config_copy.tap_index), .tap_seq (config_copy.tap_seq),
        .tap_stream (tap_stream), .tap_value (core_values.tap_value),
        .tap_value_seq (core_values.tap_seq), .snap_bank (core_values.snap_bank),
        .snap_valid (core_values.snap_valid), .snap_done_seq (core_values.snap_done_seq)
    );

    assign core_values.epochs = epochs;

endmodule

// ----------------------------------------------------------------------------
// Miter
// ----------------------------------------------------------------------------

module command_miter
    import slice_pkg::*;
#(
    parameter int UPDATE_QUIET = 24
) (
    input  logic         clk,
    input  logic         core_clk,
    input  logic         core_tick,
    input  logic         core_reset,
    input  logic         ring_busy,
    input  ring_config_t ring_config,
    input  logic         snap_toggle,
    input  logic         tap_toggle,
    input  logic         update_start_free,
    input  logic         swap_request_free,
    input  logic [71:0]  update_taps_free,
    input  logic [15:0]  epochs
);

    localparam int STEPS = 6;

    // ------------------------------------------------------------------------
    // Reset and steps
    // ------------------------------------------------------------------------

    // core_tick marks the steps that hold a rising edge of core_clk. The core
    // reset is asserted in the first step and at any later one, with or
    // without a clock edge while it lasts: a reset through the top's
    // synchronizer spans four edges, and a pulse in test mode may span none.
    logic first = 1'b1;
    logic rst_n;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always_comb begin
        assume (!first || core_reset);
    end

    assign rst_n = !core_reset;

    // Filter step counter, and core cycles since the reset release
    logic [2:0] step;
    logic [4:0] since_reset;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            step        <= '0;
            since_reset <= '0;
        end else begin
            step <= (step == 3'(STEPS - 1)) ? '0 : step + 3'd1;
            if (since_reset != 5'd31) begin
                since_reset <= since_reset + 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Adaptation
    // ------------------------------------------------------------------------

    // The LMS starts no update, asks no swap and holds its update words at
    // 0 in the first UPDATE_QUIET cycles after a reset release, counted from
    // the cycle before the first edge as 0.
    logic        quiet;
    logic        update_start;
    logic        swap_request;
    logic [71:0] update_taps;

    assign quiet        = since_reset < 5'(UPDATE_QUIET);
    assign update_start = update_start_free && !quiet;
    assign swap_request = swap_request_free && !quiet;
    assign update_taps  = quiet ? '0 : update_taps_free;

    // ------------------------------------------------------------------------
    // Both designs
    // ------------------------------------------------------------------------

    ring_config_t config_copy [2];
    logic         snap_command [2];
    logic         core_busy [2];
    core_values_t core_held [2];
    logic         core_running [2];
    logic [71:0]  tap_stream [2];
    core_values_t core_values [2];

    command_unit u_original (
        .clk (core_clk), .rst_n (rst_n), .step (step), .ring_busy (ring_busy),
        .ring_config (ring_config), .snap_toggle (snap_toggle), .tap_toggle (tap_toggle),
        .update_start (update_start), .swap_request (swap_request), .update_taps (update_taps),
        .epochs (epochs), .config_copy (config_copy[0]), .snap_command (snap_command[0]),
        .core_busy (core_busy[0]), .core_held (core_held[0]), .core_running (core_running[0]),
        .tap_stream (tap_stream[0]), .core_values (core_values[0])
    );

    command_unit u_mutant (
        .clk (core_clk), .rst_n (rst_n), .step (step), .ring_busy (ring_busy),
        .ring_config (ring_config), .snap_toggle (snap_toggle), .tap_toggle (tap_toggle),
        .update_start (update_start), .swap_request (swap_request), .update_taps (update_taps),
        .epochs (epochs), .config_copy (config_copy[1]), .snap_command (snap_command[1]),
        .core_busy (core_busy[1]), .core_held (core_held[1]), .core_running (core_running[1]),
        .tap_stream (tap_stream[1]), .core_values (core_values[1])
    );

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    always_comb begin
        assert (config_copy[0] == config_copy[1]);
        assert (snap_command[0] == snap_command[1]);
        assert (core_busy[0] == core_busy[1]);
        assert (core_held[0] == core_held[1]);
        assert (core_running[0] == core_running[1]);
        assert (tap_stream[0] == tap_stream[1]);
        assert (core_values[0] == core_values[1]);
    end

    // Both designs read one SRAM model, so each SRAM's pins must agree.
    always_comb begin
        assert (u_original.u_taps.ctrl_enable == u_mutant.u_taps.ctrl_enable);
        assert (u_original.u_taps.ctrl_write == u_mutant.u_taps.ctrl_write);
        assert (u_original.u_taps.ctrl_read == u_mutant.u_taps.ctrl_read);
        assert (u_original.u_taps.ctrl_addr == u_mutant.u_taps.ctrl_addr);
        assert (u_original.u_taps.sram_wdata == u_mutant.u_taps.sram_wdata);
    end

endmodule
