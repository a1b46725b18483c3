// ============================================================================
// diveq_top.sv : diversity equalizer and hitless switch, top level
// ============================================================================

module diveq_top #(
    parameter int DECISION_PAD = 0
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    // west sample inputs
    input  logic [19:0] smp0_data,
    input  logic        smp0_valid,
    input  logic [19:0] smp1_data,
    input  logic        smp1_valid,
    input  logic [19:0] smp2_data,
    input  logic        smp2_valid,
    input  logic [19:0] smp3_data,
    input  logic        smp3_valid,

    // east soft symbols
    output logic [31:0] sym0_data,
    output logic        sym0_valid,
    output logic [31:0] sym1_data,
    output logic        sym1_valid,

    // register ring
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    // scan
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [4:0]  scan_in,
    output logic [4:0]  scan_out
);

    // The slice is built with its default MACS, which STEPS must follow
    localparam int MACS          = 3;
    localparam int STEPS         = 18 / MACS;
    localparam int FEED_START    = 64;
    localparam int APPLY_SYMBOLS = 3;
    localparam int CONFIG_BITS   = 108;

    // Register stages after the slice's filter output register, by block.
    // The combiner has its input, product, sum, and round and saturate
    // registers. The MSE monitor counts from the decision to the average of
    // branch 1, and the switch controller has a condition and a state
    // register.
    localparam int COMBINER_STAGES   = 4;
    localparam int SLICER_STAGES     = 1;
    localparam int MSE_STAGES        = 9;
    localparam int CONTROLLER_STAGES = 2;
    localparam int EAST_STAGES       = 1;

    // The slices are hardened with LOOP_LATENCY = 7, the sum of the combiner,
    // slicer and slice stages, as their default, since a hardened level takes
    // no parameter from the top. A build with DECISION_PAD above 0 must give
    // the slices LOOP_LATENCY = 7 + DECISION_PAD.
    localparam int EVALUATION_EDGE = COMBINER_STAGES + SLICER_STAGES + MSE_STAGES + CONTROLLER_STAGES;
    localparam int EAST_EDGE       = COMBINER_STAGES + EAST_STAGES;

    // A request is taken one edge after it reaches the core. A start at the
    // evaluation that ends its timer gives k = 64 to the symbol
    // APPLY_SYMBOLS + 63 symbols on, which leaves the east port EAST_EDGE
    // cycles after its filter output.
    localparam int START_TO_EAST = (APPLY_SYMBOLS + 63) * STEPS + EAST_EDGE - EVALUATION_EDGE;
    localparam int FORCE_TIMEOUT = 50000 - 1 - START_TO_EAST;

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------

    logic                   core_reset_n;
    logic                   ring_reset_n;
    logic                   ring_early_n;

    logic [3:0][20:0]       west_bus;
    logic [3:0][20:0]       station_bus;
    logic [3:0]             fifo_write_enable;
    logic [3:0][8:0]        fifo_write_addr;
    logic [3:0][31:0]       fifo_write_data;
    logic [3:0][31:0]       fifo_read_data;
    logic [3:0][11:0]       write_count;
    logic [3:0]             overrun;
    logic [3:0][39:0]       pair;

    logic [1:0]             read_enable;
    logic [3:0][8:0]        read_addr;
    logic [3:0][11:0]       read_pointer;
    logic [1:0]             shift;
    logic [1:0]             feed_valid;
    logic [3:0]             mse_reset;

    logic [3:0]             eq_valid;
    logic [3:0][31:0]       eq_data;
    logic [1:0]             arrive;
    logic [3:0][31:0]       filter_out;
    logic [1:0][1:0]        symbol_hold;
    logic [1:0][2:0]        symbol_qam;
    logic [1:0]             sum_valid;
    logic [1:0][31:0]       sum_data;
    logic [1:0]             dec_valid;
    logic [3:0]             dec_hold;
    logic [1:0][31:0]       dec_data;
    logic [1:0]             slice_dec_valid;
    logic [3:0]             slice_dec_hold;
    logic [1:0][31:0]       slice_dec_data;

    logic [3:0][15:0]       mse_figure;
    logic [3:0][15:0]       fast_figure;
    logic [1:0]             evaluate;
    logic [1:0]             evaluating;
    logic [1:0]             next_active;
    logic [1:0][6:0]        next_k;
    logic [1:0][1:0]        next_high;
    logic [1:0]             active;
    logic [1:0]             crossfade;
    logic [1:0]             fade;
    logic [1:0]             force_pending;
    logic [1:0]             force_dropped;
    logic [1:0][7:0]        switches;

    logic [5:0]             ring_ctrl;
    logic [2:0]             ring_qam0;
    logic [2:0]             ring_qam1;
    logic [3:0][8:0]        ring_deskew;
    logic [15:0]            ring_fade_thr;
    logic [15:0]            ring_conv_thr;
    logic [15:0]            ring_hyst;
    logic [7:0]             ring_holdoff;
    logic [3:0]             ring_leak;
    logic                   config_busy;
    logic [1:0]             force_toggle;
    logic [1:0]             slip_toggle;
    logic                   clear_toggle;
    logic                   count_clear_toggle;
    logic [3:0][15:0]       snapshot_mse;
    logic [15:0]            snapshot_status;
    logic [15:0]            snapshot_switches;
    logic                   core_busy;

    logic [CONFIG_BITS-1:0] config_ring;
    logic [CONFIG_BITS-1:0] config_core;
    logic                   config_init;
    logic [5:0]             cfg_ctrl;
    logic [1:0][2:0]        cfg_qam;
    logic [3:0][8:0]        cfg_deskew;
    logic [15:0]            cfg_fade_thr;
    logic [15:0]            cfg_conv_thr;
    logic [15:0]            cfg_hyst;
    logic [7:0]             cfg_holdoff;
    logic [3:0]             cfg_leak;
    logic [5:0]             command;
    logic [1:0]             force_command;
    logic [1:0]             slip_command;
    logic                   clear_command;
    logic                   count_clear_command;
    logic                   feed_enable;

    logic                   ring_node_valid;
    logic [7:0]             ring_node_data;
    logic [8:0]             ring_out0;
    logic [8:0]             ring_out1;
    logic [8:0]             ring_out2;
    logic [8:0]             ring_out3;
    logic [8:0]             ring_up0;
    logic [8:0]             ring_up2;
    logic [8:0]             ring_down0;
    logic [8:0]             ring_down2;

    logic [40:0]            smp_up0;
    logic [40:0]            smp_up2;
    logic [33:0]            dec_up0;
    logic [33:0]            dec_up2;
    logic [3:0]             ctl_up0;
    logic [3:0]             ctl_up2;
    logic [4:0]             scan_up0;
    logic [4:0]             scan_up2;
    logic [32:0]            eq_north1;
    logic [32:0]            eq_north3;
    logic [32:0]            eq_down0;
    logic [32:0]            eq_down2;

    // Scan outputs stay open until the chains are stitched
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0]             scan_slice0;
    logic [4:0]             scan_slice1;
    logic [4:0]             scan_slice2;
    logic [4:0]             scan_slice3;
    logic [4:0]             scan_return0;
    logic [4:0]             scan_return2;
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // The core side has no use for the early release
    /* verilator lint_off PINCONNECTEMPTY */
    top_reset_sync u_core_reset (
        .clk         (core_clk),
        .port_rst_n  (core_rst_n),
        .test_mode   (test_mode),
        .early_rst_n (),
        .rst_n       (core_reset_n)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    top_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .port_rst_n  (ring_rst_n),
        .test_mode   (test_mode),
        .early_rst_n (ring_early_n),
        .rst_n       (ring_reset_n)
    );

    // ------------------------------------------------------------------------
    // West inputs and stations
    // ------------------------------------------------------------------------

    top_station #(.WIDTH(21)) u_west0 (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  ({smp0_valid, smp0_data}),
        .data_out (west_bus[0])
    );

    top_station #(.WIDTH(21)) u_west1 (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  ({smp1_valid, smp1_data}),
        .data_out (west_bus[1])
    );

    top_station #(.WIDTH(21)) u_west2 (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  ({smp2_valid, smp2_data}),
        .data_out (west_bus[2])
    );

    top_station #(.WIDTH(21)) u_west3 (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  ({smp3_valid, smp3_data}),
        .data_out (west_bus[3])
    );

    top_station #(.WIDTH(21)) u_station0 (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  (west_bus[0]),
        .data_out (station_bus[0])
    );

    top_station #(.WIDTH(21)) u_station1 (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  (west_bus[1]),
        .data_out (station_bus[1])
    );

    top_station #(.WIDTH(21)) u_station2 (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  (west_bus[2]),
        .data_out (station_bus[2])
    );

    top_station #(.WIDTH(21)) u_station3 (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  (west_bus[3]),
        .data_out (station_bus[3])
    );

    // ------------------------------------------------------------------------
    // Deskew FIFOs
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < 4; b++) begin : g_fifo
        top_fifo_write u_write (
            .clk          (core_clk),
            .rst_n        (core_reset_n),
            .scan_en      (scan_en),
            .smp_valid    (station_bus[b][20]),
            .smp_data     (station_bus[b][19:0]),
            .read_pointer (read_pointer[b]),
            .clear_flags  (clear_command),
            .write_enable (fifo_write_enable[b]),
            .write_addr   (fifo_write_addr[b]),
            .write_data   (fifo_write_data[b]),
            .write_count  (write_count[b]),
            .overrun      (overrun[b])
        );

        top_fifo_read u_read (
            .clk          (core_clk),
            .rst_n        (core_reset_n),
            .scan_en      (scan_en),
            .read_data    (fifo_read_data[b]),
            .read_enable  (read_enable[b/2]),
            .shift        (shift[b/2]),
            .smp_data     (pair[b])
        );
    end

    sram_2p_512x32 u_fifo0 (
        .clk          (core_clk),
        .write_enable (fifo_write_enable[0]),
        .write_addr   (fifo_write_addr[0]),
        .write_data   (fifo_write_data[0]),
        .read_enable  (read_enable[0]),
        .read_addr    (read_addr[0]),
        .read_data    (fifo_read_data[0])
    );

    sram_2p_512x32 u_fifo1 (
        .clk          (core_clk),
        .write_enable (fifo_write_enable[1]),
        .write_addr   (fifo_write_addr[1]),
        .write_data   (fifo_write_data[1]),
        .read_enable  (read_enable[0]),
        .read_addr    (read_addr[1]),
        .read_data    (fifo_read_data[1])
    );

    sram_2p_512x32 u_fifo2 (
        .clk          (core_clk),
        .write_enable (fifo_write_enable[2]),
        .write_addr   (fifo_write_addr[2]),
        .write_data   (fifo_write_data[2]),
        .read_enable  (read_enable[1]),
        .read_addr    (read_addr[2]),
        .read_data    (fifo_read_data[2])
    );

    sram_2p_512x32 u_fifo3 (
        .clk          (core_clk),
        .write_enable (fifo_write_enable[3]),
        .write_addr   (fifo_write_addr[3]),
        .write_data   (fifo_write_data[3]),
        .read_enable  (read_enable[1]),
        .read_addr    (read_addr[3]),
        .read_data    (fifo_read_data[3])
    );

    // ------------------------------------------------------------------------
    // Feeders
    // ------------------------------------------------------------------------

    for (genvar c = 0; c < 2; c++) begin : g_feeder
        top_feeder #(
            .STEPS (STEPS)
        ) u_feeder (
            .clk          (core_clk),
            .rst_n        (core_reset_n),
            .scan_en      (scan_en),
            .feed_enable  (feed_enable),
            .delay        (cfg_deskew[2*c+1:2*c]),
            .write_count  (write_count[2*c+1:2*c]),
            .write_valid  ({station_bus[2*c+1][20], station_bus[2*c][20]}),
            .slip         (slip_command[c]),
            .standby      (!active[c]),
            .crossfade    (crossfade[c] || evaluating[c]),
            .read_enable  (read_enable[c]),
            .read_addr    (read_addr[2*c+1:2*c]),
            .read_pointer (read_pointer[2*c+1:2*c]),
            .shift        (shift[c]),
            .smp_valid    (feed_valid[c]),
            .mse_reset    (mse_reset[2*c+1:2*c])
        );
    end

    // ------------------------------------------------------------------------
    // Combiners, slicers and east outputs
    // ------------------------------------------------------------------------

    for (genvar c = 0; c < 2; c++) begin : g_carrier
        top_combiner u_combiner (
            .clk           (core_clk),
            .rst_n         (core_reset_n),
            .scan_en       (scan_en),
            .eq_valid      (eq_valid[2*c+1:2*c]),
            .eq_data       (eq_data[2*c+1:2*c]),
            .next_active   (next_active[c]),
            .next_k        (next_k[c]),
            .next_high     (next_high[c]),
            .next_qam      (cfg_qam[c]),
            .arrive        (arrive[c]),
            .filter_out    (filter_out[2*c+1:2*c]),
            .symbol_hold   (symbol_hold[c]),
            .symbol_qam    (symbol_qam[c]),
            .sum_valid     (sum_valid[c]),
            .sum_data      (sum_data[c])
        );

        top_slicer u_slicer (
            .clk           (core_clk),
            .rst_n         (core_reset_n),
            .scan_en       (scan_en),
            .sum_valid     (sum_valid[c]),
            .sum_data      (sum_data[c]),
            .symbol_qam    (symbol_qam[c]),
            .symbol_hold   (symbol_hold[c]),
            .dec_valid     (dec_valid[c]),
            .dec_hold      (dec_hold[2*c+1:2*c]),
            .dec_data      (dec_data[c])
        );

        // Decision stations for a bench run at the loop limit
        logic [DECISION_PAD:0][34:0] decision_stage;

        assign decision_stage[0] = {dec_valid[c], dec_hold[2*c+1:2*c], dec_data[c]};

        for (genvar i = 0; i < DECISION_PAD; i++) begin : g_pad
            top_station #(.WIDTH(35)) u_pad (
                .clk      (core_clk),
                .rst_n    (core_reset_n),
                .data_in  (decision_stage[i]),
                .data_out (decision_stage[i+1])
            );
        end

        assign {slice_dec_valid[c], slice_dec_hold[2*c+1:2*c], slice_dec_data[c]} = decision_stage[DECISION_PAD];

    end

    top_station #(.WIDTH(33)) u_east0 (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  ({sum_valid[0], sum_data[0]}),
        .data_out ({sym0_valid, sym0_data})
    );

    top_station #(.WIDTH(33)) u_east1 (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  ({sum_valid[1], sum_data[1]}),
        .data_out ({sym1_valid, sym1_data})
    );

    // ------------------------------------------------------------------------
    // MSE monitors and switch controller
    // ------------------------------------------------------------------------

    for (genvar c = 0; c < 2; c++) begin : g_mse
        top_mse u_mse (
            .clk         (core_clk),
            .rst_n       (core_reset_n),
            .scan_en     (scan_en),
            .prepare     (sum_valid[c]),
            .start       (dec_valid[c]),
            .filter_out  (filter_out[2*c+1:2*c]),
            .decision    (dec_data[c]),
            .own_point   (dec_hold[2*c+1:2*c]),
            .qam         (symbol_qam[c]),
            .leak        (cfg_leak),
            .full_scale  (mse_reset[2*c+1:2*c]),
            .updated     (evaluate[c]),
            .evaluating  (evaluating[c]),
            .figure      (mse_figure[2*c+1:2*c]),
            .fast_figure (fast_figure[2*c+1:2*c])
        );
    end

    top_switch_ctrl #(
        .APPLY_SYMBOLS (APPLY_SYMBOLS),
        .FORCE_TIMEOUT (FORCE_TIMEOUT)
    ) u_switch_ctrl (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .init          (config_init),
        .active_init   (cfg_ctrl[1:0]),
        .revert        (cfg_ctrl[3:2]),
        .lockout       (cfg_ctrl[5:4]),
        .fade_thr      (cfg_fade_thr),
        .conv_thr      (cfg_conv_thr),
        .hyst          (cfg_hyst),
        .holdoff       (cfg_holdoff),
        .evaluate      (evaluate),
        .figure        (mse_figure),
        .fast_figure   (fast_figure),
        .force_request (force_command),
        .clear_flags   (clear_command),
        .clear_counts  (count_clear_command),
        .arrive        (arrive),
        .next_active   (next_active),
        .next_k        (next_k),
        .next_high     (next_high),
        .active        (active),
        .crossfade     (crossfade),
        .fade          (fade),
        .force_pending (force_pending),
        .force_dropped (force_dropped),
        .switches      (switches)
    );

    // ------------------------------------------------------------------------
    // Register ring and crossings
    // ------------------------------------------------------------------------

    top_ring_node u_ring_node (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_reset_n),
        .early_rst_n   (ring_early_n),
        .core_rst_n    (core_rst_n),
        .in_valid      (ring_in_valid),
        .in_data       (ring_in_data),
        .out_valid     (ring_node_valid),
        .out_data      (ring_node_data),
        .ctrl          (ring_ctrl),
        .qam0          (ring_qam0),
        .qam1          (ring_qam1),
        .deskew        (ring_deskew),
        .fade_thr      (ring_fade_thr),
        .conv_thr      (ring_conv_thr),
        .hyst          (ring_hyst),
        .holdoff       (ring_holdoff),
        .leak          (ring_leak),
        .config_busy   (config_busy),
        .force_toggle  (force_toggle),
        .slip_toggle   (slip_toggle),
        .clear_toggle  (clear_toggle),
        .count_clear_toggle (count_clear_toggle),
        .core_mse      (snapshot_mse),
        .core_status   (snapshot_status),
        .core_switches (snapshot_switches),
        .core_busy     (core_busy)
    );

    assign config_ring = {ring_ctrl, ring_qam1, ring_qam0, ring_deskew, ring_fade_thr,
                          ring_conv_thr, ring_hyst, ring_holdoff, ring_leak};

    top_core_bridge #(
        .CONFIG_BITS (CONFIG_BITS),
        .COMMANDS    (6),
        .FEED_START  (FEED_START)
    ) u_core_bridge (
        .core_clk          (core_clk),
        .core_rst_n        (core_reset_n),
        .scan_en           (scan_en),
        .config_ring       (config_ring),
        .config_busy       (config_busy),
        .config_core       (config_core),
        .config_init       (config_init),
        .ring_running      (ring_reset_n),
        .command_toggle    ({count_clear_toggle, clear_toggle, slip_toggle, force_toggle}),
        .command           (command),
        .feed_enable       (feed_enable),
        .mse               (mse_figure),
        .status            ({1'b0, overrun, force_dropped, force_pending, fade, crossfade, active}),
        .switches          ({switches[1], switches[0]}),
        .snapshot_mse      (snapshot_mse),
        .snapshot_status   (snapshot_status),
        .snapshot_switches (snapshot_switches),
        .core_busy         (core_busy)
    );

    assign {cfg_ctrl, cfg_qam[1], cfg_qam[0], cfg_deskew, cfg_fade_thr,
            cfg_conv_thr, cfg_hyst, cfg_holdoff, cfg_leak} = config_core;

    assign {count_clear_command, clear_command, slip_command, force_command} = command;

    // ------------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------------

    // Each north slice reaches the strip through the feedthroughs of the
    // south slice below it. Its own feedthrough inputs are tied off.

    eq_slice u_slice0 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_reset_n),
        .ring_rst_n     (ring_reset_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_slice0),
        .smp_valid      (feed_valid[0]),
        .smp_data       (pair[0]),
        .eq_valid       (eq_valid[0]),
        .eq_data        (eq_data[0]),
        .dec_valid      (slice_dec_valid[0]),
        .dec_hold       (slice_dec_hold[0]),
        .dec_data       (slice_dec_data[0]),
        .ring_in_valid  (ring_node_valid),
        .ring_in_data   (ring_node_data),
        .ring_out_valid (ring_out0[8]),
        .ring_out_data  (ring_out0[7:0]),
        .ft_smp_in      ({feed_valid[0], pair[1]}),
        .ft_smp_out     (smp_up0),
        .ft_dec_in      ({slice_dec_valid[0], slice_dec_hold[1], slice_dec_data[0]}),
        .ft_dec_out     (dec_up0),
        .ft_eq_in       (eq_north1),
        .ft_eq_out      (eq_down0),
        .ft_ring_up_in  (ring_out0),
        .ft_ring_up_out (ring_up0),
        .ft_ring_dn_in  (ring_out1),
        .ft_ring_dn_out (ring_down0),
        .ft_ctl_in      ({core_reset_n, ring_reset_n, scan_en, test_mode}),
        .ft_ctl_out     (ctl_up0),
        .ft_scan_up_in  (scan_in),
        .ft_scan_up_out (scan_up0),
        .ft_scan_dn_in  (scan_slice1),
        .ft_scan_dn_out (scan_return0)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    eq_slice u_slice1 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (ctl_up0[3]),
        .ring_rst_n     (ctl_up0[2]),
        .scan_en        (ctl_up0[1]),
        .test_mode      (ctl_up0[0]),
        .scan_in        (scan_up0),
        .scan_out       (scan_slice1),
        .smp_valid      (smp_up0[40]),
        .smp_data       (smp_up0[39:0]),
        .eq_valid       (eq_north1[32]),
        .eq_data        (eq_north1[31:0]),
        .dec_valid      (dec_up0[33]),
        .dec_hold       (dec_up0[32]),
        .dec_data       (dec_up0[31:0]),
        .ring_in_valid  (ring_up0[8]),
        .ring_in_data   (ring_up0[7:0]),
        .ring_out_valid (ring_out1[8]),
        .ring_out_data  (ring_out1[7:0]),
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

    /* verilator lint_on PINCONNECTEMPTY */

    eq_slice u_slice2 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_reset_n),
        .ring_rst_n     (ring_reset_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_slice2),
        .smp_valid      (feed_valid[1]),
        .smp_data       (pair[2]),
        .eq_valid       (eq_valid[2]),
        .eq_data        (eq_data[2]),
        .dec_valid      (slice_dec_valid[1]),
        .dec_hold       (slice_dec_hold[2]),
        .dec_data       (slice_dec_data[1]),
        .ring_in_valid  (ring_down0[8]),
        .ring_in_data   (ring_down0[7:0]),
        .ring_out_valid (ring_out2[8]),
        .ring_out_data  (ring_out2[7:0]),
        .ft_smp_in      ({feed_valid[1], pair[3]}),
        .ft_smp_out     (smp_up2),
        .ft_dec_in      ({slice_dec_valid[1], slice_dec_hold[3], slice_dec_data[1]}),
        .ft_dec_out     (dec_up2),
        .ft_eq_in       (eq_north3),
        .ft_eq_out      (eq_down2),
        .ft_ring_up_in  (ring_out2),
        .ft_ring_up_out (ring_up2),
        .ft_ring_dn_in  (ring_out3),
        .ft_ring_dn_out (ring_down2),
        .ft_ctl_in      ({core_reset_n, ring_reset_n, scan_en, test_mode}),
        .ft_ctl_out     (ctl_up2),
        .ft_scan_up_in  (scan_in),
        .ft_scan_up_out (scan_up2),
        .ft_scan_dn_in  (scan_slice3),
        .ft_scan_dn_out (scan_return2)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    eq_slice u_slice3 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (ctl_up2[3]),
        .ring_rst_n     (ctl_up2[2]),
        .scan_en        (ctl_up2[1]),
        .test_mode      (ctl_up2[0]),
        .scan_in        (scan_up2),
        .scan_out       (scan_slice3),
        .smp_valid      (smp_up2[40]),
        .smp_data       (smp_up2[39:0]),
        .eq_valid       (eq_north3[32]),
        .eq_data        (eq_north3[31:0]),
        .dec_valid      (dec_up2[33]),
        .dec_hold       (dec_up2[32]),
        .dec_data       (dec_up2[31:0]),
        .ring_in_valid  (ring_up2[8]),
        .ring_in_data   (ring_up2[7:0]),
        .ring_out_valid (ring_out3[8]),
        .ring_out_data  (ring_out3[7:0]),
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

    /* verilator lint_on PINCONNECTEMPTY */

    assign eq_valid[1] = eq_down0[32];
    assign eq_data[1]  = eq_down0[31:0];
    assign eq_valid[3] = eq_down2[32];
    assign eq_data[3]  = eq_down2[31:0];

    assign ring_out_valid = ring_down2[8];
    assign ring_out_data  = ring_down2[7:0];

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

endmodule
