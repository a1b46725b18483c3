// ============================================================================
// top_core_bridge.sv : core side of the ring crossings
// ============================================================================

module top_core_bridge #(
    parameter int CONFIG_BITS = 100,
    parameter int COMMANDS    = 5,
    parameter int FEED_START  = 64
) (
    input  logic                   core_clk,
    input  logic                   core_rst_n,
    input  logic                   scan_en,

    input  logic [CONFIG_BITS-1:0] config_ring,
    input  logic                   config_busy,
    output logic [CONFIG_BITS-1:0] config_core,
    output logic                   config_init,

    input  logic                   ring_running,
    input  logic [COMMANDS-1:0]    command_toggle,
    output logic [COMMANDS-1:0]    command,

    output logic                   feed_enable,

    input  logic [3:0][15:0]       mse,
    input  logic [14:0]            status,
    input  logic [15:0]            switches,
    output logic [3:0][15:0]       snapshot_mse,
    output logic [15:0]            snapshot_status,
    output logic [15:0]            snapshot_switches,
    output logic                   core_busy
);

    localparam int AGE_BITS = $clog2(FEED_START + 1);

    // The ring side sees the busy flag two or three ring cycles after it
    // rises, so the snapshot changes 24 core cycles (180 ns) later.
    localparam logic [5:0] BUSY_RISE  = 6'd0;
    localparam logic [5:0] SNAPSHOT   = 6'd24;
    localparam logic [5:0] BUSY_FALL  = 6'd26;

    logic                   config_busy_sync;
    logic                   config_pending;
    logic                   config_load;
    logic                   config_refresh;
    logic                   config_clk;
    logic                   config_valid;
    logic [AGE_BITS-1:0]    age;
    logic                   count_clk;
    logic                   armed;
    logic                   ring_running_sync;
    logic [COMMANDS-1:0]    toggle_sync;
    logic [COMMANDS-1:0]    toggle_late;
    logic [COMMANDS-1:0]    toggle_seen;
    logic [5:0]             phase;
    logic                   snapshot_clk;

    // Gate of the age, toggles and commands
    clock_gate u_count_gate (
        .clk       (core_clk),
        .enable    ((age != AGE_BITS'(FEED_START)) || (toggle_sync != toggle_late) ||
                    (toggle_late != toggle_seen) || (command != '0) || !core_rst_n),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    // Time since release
    always_ff @(posedge count_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            age <= '0;
        end else begin
            if (age != AGE_BITS'(FEED_START)) begin
                age <= age + AGE_BITS'(1);
            end
        end
    end

    assign armed       = (age >= AGE_BITS'(4));
    assign feed_enable = (age == AGE_BITS'(FEED_START)) && config_valid;

    // Configuration flags
    sync_cell #(
        .RESET_VALUE (1'b1)
    ) u_config_busy_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .data_in  (config_busy),
        .data_out (config_busy_sync)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            config_pending <= 1'b1;
            config_valid   <= 1'b0;
            config_init    <= 1'b0;
        end else begin
            config_pending <= config_busy_sync;
            config_init    <= !config_busy_sync && !config_valid;
            if (!config_busy_sync) begin
                config_valid <= 1'b1;
            end
        end
    end

    // Configuration copy
    // The ring changes config_ring only while its busy flag is up, a ring
    // cycle or more after the flag rises, and the synchronized flag follows
    // within three core cycles. With core_clk running, the copy can change
    // only in the first cycle after the flag falls. A write made while
    // core_clk is stopped leaves no fall to see, so the copy is also clocked
    // once every 64 cycles and when a command toggle arrives, both only with
    // the flag low. Three core periods must still be shorter than one ring
    // period while the ring writes.
    assign config_load    = !config_busy_sync && config_pending;
    assign config_refresh = !config_busy_sync && ((phase == SNAPSHOT) || (toggle_sync != toggle_late));

    clock_gate u_config_gate (
        .clk       (core_clk),
        .enable    (config_load || config_refresh || !core_rst_n),
        .scan_en   (scan_en),
        .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            config_core <= '0;
        end else if (!config_busy_sync) begin
            config_core <= config_ring;
        end
    end

    // Commands
    for (genvar i = 0; i < COMMANDS; i++) begin : g_command
        sync_cell #(
            .RESET_VALUE (1'b0)
        ) u_toggle_sync (
            .clk      (core_clk),
            .rst_n    (core_rst_n),
            .data_in  (command_toggle[i]),
            .data_out (toggle_sync[i])
        );
    end

    // A ring reset clears the toggles. They pass one stage more than the
    // ring's reset state, so that the change is never taken as a command.
    // Toggles that settle after a core reset are discarded as well.
    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_ring_running_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .data_in  (ring_running),
        .data_out (ring_running_sync)
    );

    always_ff @(posedge count_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            toggle_late <= '0;
            toggle_seen <= '0;
            command     <= '0;
        end else begin
            toggle_late <= toggle_sync;
            toggle_seen <= toggle_late;
            if (armed && ring_running_sync) begin
                command <= toggle_late ^ toggle_seen;
            end else begin
                command <= '0;
            end
        end
    end

    // Core values snapshot. The core reset sets the busy flag at once and
    // leaves the snapshot as it stands, so a ring copy that the reset meets
    // takes a whole word. The first load after a release comes while the
    // flag is still up.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase     <= '0;
            core_busy <= 1'b1;
        end else begin
            phase <= phase + 6'd1;
            if (phase == BUSY_RISE) begin
                core_busy <= 1'b1;
            end
            if (phase == BUSY_FALL) begin
                core_busy <= 1'b0;
            end
        end
    end

    clock_gate u_snapshot_gate (
        .clk       (core_clk),
        .enable    (phase == SNAPSHOT),
        .scan_en   (scan_en),
        .gated_clk (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        snapshot_mse      <= mse;
        snapshot_status   <= {(age != '0), status};
        snapshot_switches <= switches;
    end

endmodule
