// ============================================================================
// lms_miter.sv : LMS against its mutant in a bounded environment
// ============================================================================

`ifndef MUTANT
`define MUTANT slice_lms
`endif

module lms_miter #(
    parameter bit STEP_COUNTER  = 1,
    parameter bit DECISION_LOOP = 1,
    parameter bit ROUND_CADENCE = 0
) (
    input  logic        clk,
    input  logic        reset_request,
    input  logic [2:0]  step_free,
    input  logic        round_free,
    input  logic        round_next,
    input  logic        symbol_start_free,
    input  logic        output_load_free,
    input  logic [31:0] eq_data,
    input  logic        dec_valid_free,
    input  logic        dec_hold,
    input  logic [31:0] dec_data,
    input  logic [59:0] grad_next,
    input  logic [71:0] tap_stream,
    input  logic [4:0]  config_step,
    input  logic [11:0] config_epoch
);

    localparam int STEPS        = 6;
    localparam int LOOP_LATENCY = 7;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // Reset is held in the first step and may come again in any later one.
    // One step of reset also stands for a pulse between two clock edges,
    // since every register of the LMS is cleared by it.
    logic started = 1'b0;
    logic rst_n;

    assign rst_n = started && !reset_request;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Step counter and round flags
    // ------------------------------------------------------------------------

    // The filter's step counter runs 0 to STEPS - 1 from reset release, and
    // its round flag loads only at the edge that closes the last step.
    logic [2:0] step_count;
    logic       round_flag;
    logic [2:0] step;
    logic       round_active;
    logic       symbol_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_count <= '0;
            round_flag <= 1'b0;
        end else begin
            step_count <= (step_count == 3'(STEPS - 1)) ? '0 : step_count + 3'd1;
            if (step_count == 3'(STEPS - 1)) begin
                round_flag <= round_next;
            end
        end
    end

    assign step         = STEP_COUNTER ? step_count : step_free;
    assign round_active = STEP_COUNTER ? round_flag : round_free;

    // The filter raises symbol_start only in the last step of a round.
    assign symbol_start = symbol_start_free && (!ROUND_CADENCE || step == 3'(STEPS - 1));

    // ------------------------------------------------------------------------
    // Decision loop
    // ------------------------------------------------------------------------

    // Filter outputs are at least STEPS cycles apart, and the decision of
    // one reaches dec_valid LOOP_LATENCY - 1 cycles after it or never.
    logic [LOOP_LATENCY-2:0] load_history;
    logic                    output_load;
    logic                    dec_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_history <= '0;
        end else begin
            load_history <= {load_history[LOOP_LATENCY-3:0], output_load};
        end
    end

    assign output_load = output_load_free && (!DECISION_LOOP || !(|load_history[STEPS-2:0]));
    assign dec_valid   = dec_valid_free && (!DECISION_LOOP || load_history[LOOP_LATENCY-2]);

    // ------------------------------------------------------------------------
    // Both designs
    // ------------------------------------------------------------------------

    logic        update_start [2];
    logic        swap_request [2];
    logic [71:0] update_taps [2];
    logic [15:0] epochs [2];

    slice_lms #(
        .MACS (3), .STEPS (STEPS), .LOOP_LATENCY (LOOP_LATENCY), .GRAD_DELAY (5), .SWAP_SYMBOLS (10)
    ) u_original (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .step (step), .symbol_start (symbol_start),
        .round_active (round_active), .output_load (output_load), .eq_data (eq_data),
        .dec_valid (dec_valid), .dec_hold (dec_hold), .dec_data (dec_data), .grad_next (grad_next),
        .tap_stream (tap_stream), .config_step (config_step), .config_epoch (config_epoch),
        .update_start (update_start[0]), .swap_request (swap_request[0]),
        .update_taps (update_taps[0]), .epochs (epochs[0])
    );

    `MUTANT #(
        .MACS (3), .STEPS (STEPS), .LOOP_LATENCY (LOOP_LATENCY), .GRAD_DELAY (5), .SWAP_SYMBOLS (10)
    ) u_mutant (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .step (step), .symbol_start (symbol_start),
        .round_active (round_active), .output_load (output_load), .eq_data (eq_data),
        .dec_valid (dec_valid), .dec_hold (dec_hold), .dec_data (dec_data), .grad_next (grad_next),
        .tap_stream (tap_stream), .config_step (config_step), .config_epoch (config_epoch),
        .update_start (update_start[1]), .swap_request (swap_request[1]),
        .update_taps (update_taps[1]), .epochs (epochs[1])
    );

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

`ifdef UPDATE_QUIET
    // Cycles since the reset release, 0 in the first cycle with reset low
    logic [4:0] since_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_reset <= '0;
        end else if (since_reset != 5'd31) begin
            since_reset <= since_reset + 5'd1;
        end
    end

    // The original alone starts no update, asks no swap and holds its
    // update words at 0 early after a reset.
    always_comb begin
        if (since_reset < 5'(`UPDATE_QUIET)) begin
            assert (!update_start[0] && !swap_request[0] && update_taps[0] == '0);
        end
    end
`else
    always_comb begin
        assert (update_start[0] == update_start[1]);
        assert (swap_request[0] == swap_request[1]);
        assert (update_taps[0] == update_taps[1]);
        assert (epochs[0] == epochs[1]);
    end
`endif

`ifdef DECISION_LEMMA
    // Every decision finds a filter output waiting for it.
    always_comb begin
        assert (!u_original.dec_valid_q || u_original.y_count != 2'd0);
    end
`endif

endmodule
