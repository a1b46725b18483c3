// ============================================================================
// taps_miter.sv : tap banks against their mutant
// ============================================================================

`ifndef MUTANT
`define MUTANT slice_taps
`endif

module taps_miter #(
    parameter int QUIET_CYCLES        = 0,
    parameter bit DATA_IN_FLIGHT_FREE = 0
) (
    input  logic        clk,
    input  logic        reset_request,
    input  logic        update_start,
    input  logic        swap_request,
    input  logic [71:0] update_taps,
    input  logic        snap_command,
    input  logic [3:0]  snap_slot,
    input  logic [3:0]  snap_seq,
    input  logic        tap_request,
    input  logic [3:0]  tap_slot,
    input  logic [4:0]  tap_index,
    input  logic [3:0]  tap_seq
);

    localparam int STEPS = 6;

    // ------------------------------------------------------------------------
    // Reset and steps
    // ------------------------------------------------------------------------

    // Reset is held in the first step and may come again in any later one.
    // One step of reset also stands for a pulse between two clock edges,
    // since every register of the unit is cleared by it.
    logic started = 1'b0;
    logic rst_n;

    assign rst_n = started && !reset_request;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Filter step counter, and cycles since the reset release
    logic [2:0] step;
    logic [3:0] since_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step        <= '0;
            since_reset <= '0;
        end else begin
            step <= (step == 3'(STEPS - 1)) ? '0 : step + 3'd1;
            if (since_reset != 4'd15) begin
                since_reset <= since_reset + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tap requests
    // ------------------------------------------------------------------------

    // No tap request comes in the first QUIET_CYCLES cycles after a reset
    // release, counted from the first cycle with reset low as 0.
    logic tap_command;

    assign tap_command = tap_request && (since_reset >= 4'(QUIET_CYCLES));

    // ------------------------------------------------------------------------
    // Both designs
    // ------------------------------------------------------------------------

    logic [71:0] tap_stream [2];
    logic [23:0] tap_value [2];
    logic [3:0]  tap_value_seq [2];
    logic [7:0]  snap_bank [2];
    logic [7:0]  snap_valid [2];
    logic [3:0]  snap_done_seq [2];

    slice_taps #(
        .MACS (3), .STEPS (STEPS)
    ) u_original (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .step (step), .update_start (update_start),
        .swap_request (swap_request), .update_taps (update_taps), .snap_command (snap_command),
        .snap_slot (snap_slot), .snap_seq (snap_seq), .tap_command (tap_command), .tap_slot (tap_slot),
        .tap_index (tap_index), .tap_seq (tap_seq), .tap_stream (tap_stream[0]),
        .tap_value (tap_value[0]), .tap_value_seq (tap_value_seq[0]), .snap_bank (snap_bank[0]),
        .snap_valid (snap_valid[0]), .snap_done_seq (snap_done_seq[0])
    );

    `MUTANT #(
        .MACS (3), .STEPS (STEPS)
    ) u_mutant (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .step (step), .update_start (update_start),
        .swap_request (swap_request), .update_taps (update_taps), .snap_command (snap_command),
        .snap_slot (snap_slot), .snap_seq (snap_seq), .tap_command (tap_command), .tap_slot (tap_slot),
        .tap_index (tap_index), .tap_seq (tap_seq), .tap_stream (tap_stream[1]),
        .tap_value (tap_value[1]), .tap_value_seq (tap_value_seq[1]), .snap_bank (snap_bank[1]),
        .snap_valid (snap_valid[1]), .snap_done_seq (snap_done_seq[1])
    );

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    // With DATA_IN_FLIGHT_FREE the tap value is compared only while no
    // request is pending or being read, since TAP_STATUS reads not ready
    // from the request until its value stands.
    logic value_defined;

    assign value_defined = !DATA_IN_FLIGHT_FREE
                        || (!u_original.req_pending && u_original.readback_pipe == 3'b000);

    always_comb begin
        assert (tap_stream[0] == tap_stream[1]);
        assert (!value_defined || tap_value[0] == tap_value[1]);
        assert (tap_value_seq[0] == tap_value_seq[1]);
        assert (snap_bank[0] == snap_bank[1]);
        assert (snap_valid[0] == snap_valid[1]);
        assert (snap_done_seq[0] == snap_done_seq[1]);
    end

    // Both designs read one SRAM model, so each SRAM's pins must agree.
    always_comb begin
        assert (u_original.ctrl_enable == u_mutant.ctrl_enable);
        assert (u_original.ctrl_write == u_mutant.ctrl_write);
        assert (u_original.ctrl_read == u_mutant.ctrl_read);
        assert (u_original.ctrl_addr == u_mutant.ctrl_addr);
        assert (u_original.sram_wdata == u_mutant.sram_wdata);
    end

endmodule
