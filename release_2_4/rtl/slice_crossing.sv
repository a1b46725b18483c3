// ============================================================================
// slice_crossing.sv : core side of the ring crossings
// ============================================================================

module slice_crossing
    import slice_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         ring_busy,
    input  ring_config_t ring_config,
    input  logic         snap_toggle,
    input  logic         tap_toggle,
    output ring_config_t config_copy,
    output logic         snap_command,
    output logic         tap_command,

    input  core_values_t core_values,
    output logic         core_busy,
    output core_values_t core_held
);

    localparam int RELEASE_CYCLES = 4;

    // The ring may still take a copy up to three ring cycles after the busy
    // flag rises, so the held values change 25 core cycles (167 ns at
    // 6.666 ns) after it.
    localparam logic [5:0] HELD_LOAD = 6'd24;
    localparam logic [5:0] HELD_DROP = 6'd26;

    logic       held_clk;
    logic       busy_synced;
    logic       snap_synced;
    logic       tap_synced;
    logic       snap_seen;
    logic       tap_seen;
    logic       snap_edge;
    logic       tap_edge;
    logic       snap_wait;
    logic       tap_wait;
    logic [2:0] release_count;
    logic       commands_open;
    logic [5:0] refresh_count;

    // Synchronizers
    sync_cell #(
        .RESET_VALUE (1'b1)
    ) u_busy_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (ring_busy),
        .data_out (busy_synced)
    );

    sync_cell u_snap_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (snap_toggle),
        .data_out (snap_synced)
    );

    sync_cell u_tap_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (tap_toggle),
        .data_out (tap_synced)
    );

    // Configuration copy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_copy <= '{step_size: 5'd12, epoch_length: 12'd256, default: '0};
        end else if (!busy_synced) begin
            config_copy <= ring_config;
        end
    end

    // Release window
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_count <= '0;
        end else if (!commands_open) begin
            release_count <= release_count + 3'd1;
        end
    end

    assign commands_open = (release_count == 3'(RELEASE_CYCLES));

    // A command waits for a configuration copy taken after its toggle, so it
    // never acts on the fields of an earlier write.
    assign snap_edge = commands_open && (snap_synced != snap_seen);
    assign tap_edge  = commands_open && (tap_synced != tap_seen);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_seen    <= 1'b0;
            tap_seen     <= 1'b0;
            snap_wait    <= 1'b0;
            tap_wait     <= 1'b0;
            snap_command <= 1'b0;
            tap_command  <= 1'b0;
        end else begin
            snap_seen    <= snap_synced;
            tap_seen     <= tap_synced;
            snap_command <= snap_wait && !busy_synced;
            tap_command  <= tap_wait && !busy_synced;

            if (snap_edge) begin
                snap_wait <= 1'b1;
            end else if (!busy_synced) begin
                snap_wait <= 1'b0;
            end

            if (tap_edge) begin
                tap_wait <= 1'b1;
            end else if (!busy_synced) begin
                tap_wait <= 1'b0;
            end
        end
    end

    // Held values for the ring. The core reset sets the busy flag at once,
    // and the held word keeps its value through the reset, so a ring copy
    // that the reset meets takes a whole word. The first load after a
    // release comes while the flag is still up.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_count <= '0;
            core_busy     <= 1'b1;
        end else begin
            refresh_count <= refresh_count + 6'd1;
            if (refresh_count == 6'd63) begin
                core_busy <= 1'b1;
            end else if (refresh_count == HELD_DROP) begin
                core_busy <= 1'b0;
            end
        end
    end

    // The held word loads once in 64 cycles, so its clock is gated to that
    // cycle.
    clock_gate u_held_gate (
        .clk       (clk),
        .enable    (refresh_count == HELD_LOAD),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
        core_held <= core_values;
    end

endmodule
