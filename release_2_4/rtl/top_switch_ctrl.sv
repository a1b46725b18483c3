// ============================================================================
// top_switch_ctrl.sv : hitless switch state machines of both carriers
// ============================================================================

module top_switch_ctrl #(
    parameter int APPLY_SYMBOLS = 3,
    parameter int FORCE_TIMEOUT = 49614
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             init,
    input  logic [1:0]       active_init,
    input  logic [1:0]       revert,
    input  logic [1:0]       lockout,
    input  logic [15:0]      fade_thr,
    input  logic [15:0]      conv_thr,
    input  logic [15:0]      hyst,
    input  logic [7:0]       holdoff,

    input  logic [1:0]       evaluate,
    input  logic [3:0][15:0] figure,
    input  logic [3:0][15:0] fast_figure,
    input  logic [1:0]       force_request,
    input  logic             clear_flags,
    input  logic             clear_counts,
    input  logic [1:0]       arrive,

    output logic [1:0]       next_active,
    output logic [1:0][6:0]  next_k,
    output logic [1:0][1:0]  next_high,

    output logic [1:0]       active,
    output logic [1:0]       crossfade,
    output logic [1:0]       fade,
    output logic [1:0]       force_pending,
    output logic [1:0]       force_dropped,
    output logic [1:0][7:0]  switches
);

    localparam logic [11:0] HOLDOFF_MAX  = 12'hfff;
    localparam logic [15:0] TIMEOUT_LAST = 16'(FORCE_TIMEOUT - 1);
    localparam logic [6:0]  K_FULL       = 7'd64;
    localparam int          LAG_BITS     = $clog2(APPLY_SYMBOLS);
    localparam int          MEASURED     = APPLY_SYMBOLS - 1;

    logic [11:0] holdoff_symbols;

    assign holdoff_symbols = {holdoff, 4'd0};

    for (genvar c = 0; c < 2; c++) begin : g_carrier

        logic [15:0] figure_active;
        logic [15:0] figure_standby;
        logic [16:0] standby_margin;
        logic [1:0]  slow_high;
        logic [1:0]  fast_high;

        logic        decide;
        logic        cond_fade;
        logic [1:0]  cond_high;
        logic        cond_conv;
        logic        cond_margin;
        logic        cond_holdoff;
        logic        cond_revert;
        logic        cond_lockout;

        logic [APPLY_SYMBOLS-1:0]      role;
        logic [APPLY_SYMBOLS-1:0][6:0] k;
        logic [APPLY_SYMBOLS-1:0][1:0] high;
        logic                          faded;
        logic [LAG_BITS-1:0]           lag;
        logic                          running;
        logic [7:0]  swaps;
        logic        pending;
        logic        dropped;
        logic [11:0] holdoff_count;
        logic [15:0] force_timer;
        logic        state_clk;
        logic        timer_clk;

        logic [11:0] holdoff_next;
        logic        busy;
        logic        swap;
        logic        start;
        logic        start_auto;
        logic        start_revert;
        logic        accept;
        logic        drop_busy;
        logic        drop_timeout;
        logic        counted;

        // In role, k and high, entry 0 is the latest evaluation and entry j
        // the one j evaluations before. Entry MEASURED is the state of the
        // symbol under evaluation, whose roles the conditions take. Those
        // differ from the latest roles on the last symbols of a crossfade.
        assign figure_active  = role[MEASURED] ? figure[2*c+1] : figure[2*c];
        assign figure_standby = role[MEASURED] ? figure[2*c]   : figure[2*c+1];
        assign slow_high      = {figure[2*c+1] > fade_thr, figure[2*c] > fade_thr};
        assign fast_high      = {fast_figure[2*c+1] > fade_thr, fast_figure[2*c] > fade_thr};
        assign standby_margin = {1'b0, figure_standby} + {1'b0, hyst};
        assign holdoff_next   = (holdoff_count == HOLDOFF_MAX) ? HOLDOFF_MAX : holdoff_count + 12'd1;

        // Condition register. It loads in the cycle before the evaluation,
        // when both averages of the symbol have settled and the state has
        // not moved since the last evaluation, so an evaluation takes the
        // configuration that the core's copy held a cycle before its edge.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                cond_fade    <= 1'b0;
                cond_high    <= '0;
                cond_conv    <= 1'b0;
                cond_margin  <= 1'b0;
                cond_holdoff <= 1'b0;
                cond_revert  <= 1'b0;
                cond_lockout <= 1'b0;
            end else begin
                cond_fade    <= role[MEASURED] ? slow_high[1] : slow_high[0];
                cond_high    <= slow_high | fast_high;
                cond_conv    <= (figure_standby < conv_thr) && !(role[MEASURED] ? fast_high[0] : fast_high[1]);
                cond_margin  <= standby_margin < {1'b0, figure_active};
                cond_holdoff <= holdoff_next >= holdoff_symbols;
                cond_revert  <= revert[c] && !lockout[c] && (role[0] != active_init[c]);
                cond_lockout <= lockout[c];
            end
        end

        // Crossfade decision
        assign decide       = evaluate[c];
        assign busy         = (k != '0);
        assign swap         = (k[0] == K_FULL);
        assign start_auto   = !busy && cond_conv && (pending || (cond_fade && cond_margin && cond_holdoff));
        assign start_revert = cond_revert && !busy && cond_conv && cond_holdoff;
        assign start        = (start_auto && (pending || !cond_lockout)) || start_revert;

        // Roles, k and the figures above FADE_THR of both branches, applied
        // APPLY_SYMBOLS symbols later. The combiner holds a branch while the
        // other one has weight in the blend and is high, whatever the roles,
        // so the fade state that STATUS shows has a register of its own.
        // running is k[0] != 0, kept in a register of its own because the
        // feeders and the force logic take it. The swap count shares the gate.
        clock_gate u_state_gate (
            .clk       (clk),
            .enable    (init || decide || clear_counts || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (state_clk)
        );

        always_ff @(posedge state_clk or negedge rst_n) begin
            if (!rst_n) begin
                role          <= '0;
                k             <= '0;
                high          <= '0;
                faded         <= 1'b0;
                running       <= 1'b0;
                holdoff_count <= '0;
            end else if (init) begin
                role <= {APPLY_SYMBOLS{active_init[c]}};
            end else if (decide) begin
                running <= !swap && (running || start);
                for (int j = 1; j < APPLY_SYMBOLS; j++) begin
                    role[j]  <= role[j-1];
                    k[j]     <= k[j-1];
                    high[j]  <= high[j-1];
                end
                high[0]       <= cond_high;
                faded         <= cond_fade;
                holdoff_count <= holdoff_next;

                // The hold-off counts from the first symbol with the new
                // roles, so it restarts after the symbol with k = 64.
                if (k[MEASURED] == K_FULL) begin
                    holdoff_count <= '0;
                end

                if (swap) begin
                    role[0] <= !role[0];
                    k[0]    <= '0;
                end else if (running) begin
                    k[0] <= k[0] + 7'd1;
                end else if (start) begin
                    k[0] <= 7'd1;
                end
            end
        end

        // Role swaps, counted up to 255. A clear in the cycle of a swap
        // leaves that swap counted.
        assign counted = !init && decide && swap;

        always_ff @(posedge state_clk or negedge rst_n) begin
            if (!rst_n) begin
                swaps <= '0;
            end else if (clear_counts) begin
                swaps <= {7'd0, counted};
            end else if (counted && (swaps != 8'hff)) begin
                swaps <= swaps + 8'd1;
            end
        end

        // Symbol m takes the state left by the evaluation of symbol
        // m - APPLY_SYMBOLS. The lag counts the evaluations made since then,
        // one more with each evaluation and one less with each symbol.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lag <= LAG_BITS'(MEASURED);
            end else if (decide && !arrive[c]) begin
                lag <= lag + LAG_BITS'(1);
            end else if (arrive[c] && !decide) begin
                lag <= lag - LAG_BITS'(1);
            end
        end

        always_comb begin
            next_active[c] = role[0];
            next_k[c]      = k[0];
            next_high[c]   = high[0];
            for (int j = 1; j < APPLY_SYMBOLS; j++) begin
                if (lag == LAG_BITS'(j)) begin
                    next_active[c] = role[j];
                    next_k[c]      = k[j];
                    next_high[c]   = high[j];
                end
            end
        end

        // Forced requests
        assign accept       = force_request[c] && !running && !pending;
        assign drop_busy    = force_request[c] && running;
        assign drop_timeout = pending && (force_timer == TIMEOUT_LAST) && !(decide && start);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pending <= 1'b0;
            end else if (decide && start) begin
                pending <= 1'b0;
            end else if (drop_timeout) begin
                pending <= 1'b0;
            end else if (accept) begin
                pending <= 1'b1;
            end
        end

        // The timer loads only while a request is taken or pending.
        clock_gate u_timer_gate (
            .clk       (clk),
            .enable    (accept || pending || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (timer_clk)
        );

        always_ff @(posedge timer_clk or negedge rst_n) begin
            if (!rst_n) begin
                force_timer <= '0;
            end else if (!(decide && start) && !drop_timeout) begin
                if (accept) begin
                    force_timer <= '0;
                end else if (pending) begin
                    force_timer <= force_timer + 16'd1;
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                dropped <= 1'b0;
            end else if (drop_busy || drop_timeout) begin
                dropped <= 1'b1;
            end else if (clear_flags) begin
                dropped <= 1'b0;
            end
        end

        // Status
        assign active[c]        = role[0];
        assign fade[c]          = faded;
        assign crossfade[c]     = running;
        assign force_pending[c] = pending;
        assign force_dropped[c] = dropped;
        assign switches[c]      = swaps;

    end

endmodule
