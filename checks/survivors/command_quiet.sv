// ============================================================================
// command_quiet.sv : no tap command early after a core reset
// ============================================================================

module command_quiet
    import slice_pkg::*;
#(
    parameter int RING_RATIO   = 6,
    parameter int QUIET_CYCLES = 9
) (
    input  logic         clk,
    input  logic         core_clk,
    input  logic         ring_clk,
    input  logic         core_tick,
    input  logic         ring_tick,
    input  logic         core_reset,
    input  logic         ring_reset,
    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    input  core_values_t core_values
);

    // ------------------------------------------------------------------------
    // Clock edges and resets
    // ------------------------------------------------------------------------

    // core_tick and ring_tick mark the steps that hold a rising edge of
    // core_clk and ring_clk, which are asynchronous. At least RING_RATIO core
    // edges lie between two ring edges, counting one in the same step as the
    // later ring edge.
    logic [3:0] core_edges = '0;

    always_ff @(posedge clk) begin
        if (ring_tick) begin
            core_edges <= '0;
        end else if (core_tick && core_edges != 4'd15) begin
            core_edges <= core_edges + 4'd1;
        end
    end

    always_comb begin
        assume (!ring_tick || core_edges + 4'(core_tick) >= 4'(RING_RATIO));
    end

    // Both resets are asserted in the first step, and are asserted and
    // released at any later step, with or without a clock edge while they
    // last.
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always_comb begin
        assume (!first || (core_reset && ring_reset));
    end

    // ------------------------------------------------------------------------
    // Ring node and crossings
    // ------------------------------------------------------------------------

    logic         ring_busy;
    ring_config_t ring_config;
    ring_config_t config_copy;
    logic         snap_toggle;
    logic         tap_toggle;
    logic         snap_command;
    logic         tap_command;
    logic         core_busy;
    logic         core_running;
    core_values_t core_held;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;

    slice_crossing u_crossing (
        .clk (core_clk), .rst_n (!core_reset), .scan_en (1'b0), .ring_busy (ring_busy),
        .ring_config (ring_config), .snap_toggle (snap_toggle), .tap_toggle (tap_toggle),
        .config_copy (config_copy), .snap_command (snap_command), .tap_command (tap_command),
        .core_values (core_values), .core_busy (core_busy), .core_held (core_held),
        .core_running (core_running)
    );

    slice_ring_node #(
        .MIN_EPOCH (10)
    ) u_ring_node (
        .clk (ring_clk), .rst_n (!ring_reset), .in_valid (ring_in_valid), .in_data (ring_in_data),
        .out_valid (ring_out_valid), .out_data (ring_out_data), .config_busy (ring_busy),
        .ring_config (ring_config), .snap_toggle (snap_toggle), .tap_toggle (tap_toggle),
        .core_busy (core_busy), .core_running (core_running), .core_held (core_held)
    );

    // ------------------------------------------------------------------------
    // Property
    // ------------------------------------------------------------------------

    // Core cycles since the core reset release, 0 before the first core
    // edge after it
    logic [3:0] since_reset = '0;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            since_reset <= '0;
        end else if (core_tick && since_reset != 4'd15) begin
            since_reset <= since_reset + 4'd1;
        end
    end

    always_comb begin
        assert (core_reset || since_reset >= 4'(QUIET_CYCLES) || !tap_command);
    end

endmodule
