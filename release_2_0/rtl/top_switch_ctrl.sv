// ============================================================================
// top_switch_ctrl.sv : hitless switch state machines of both carriers
// ============================================================================

module top_switch_ctrl #(
    parameter int FORCE_TIMEOUT = 49500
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
    input  logic [1:0]       force_request,
    input  logic             clear_flags,
    input  logic             clear_counts,
    input  logic [1:0]       arrive,

    output logic [1:0]       next_active,
    output logic [1:0][6:0]  next_k,
    output logic [1:0]       next_fade,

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

    logic [11:0] holdoff_symbols;

    assign holdoff_symbols = {holdoff, 4'd0};

    for (genvar c = 0; c < 2; c++) begin : g_carrier

        logic [15:0] figure_active;
        logic [15:0] figure_standby;
        logic [16:0] standby_margin;

        logic        decide;
        logic        cond_fade;
        logic        cond_conv;
        logic        cond_margin;

        logic        role;
        logic [6:0]  k;
        logic        faded;
        logic [7:0]  swaps;
        logic        pending;
        logic        dropped;
        logic        prev_role;
        logic [6:0]  prev_k;
        logic        prev_faded;
        logic        eval_parity;
        logic        arrive_parity;
        logic [11:0] holdoff_count;
        logic [15:0] force_timer;
        logic        timer_clk;

        logic [11:0] holdoff_next;
        logic        holdoff_over;
        logic        running;
        logic        busy;
        logic        swap;
        logic        start;
        logic        start_auto;
        logic        start_revert;
        logic        accept;
        logic        drop_busy;
        logic        drop_timeout;
        logic        take_prev;
        logic        counted;

        // The conditions take the roles of the symbol just measured, which
        // differ from role on the last symbol of a crossfade.
        assign figure_active  = prev_role ? figure[2*c+1] : figure[2*c];
        assign figure_standby = prev_role ? figure[2*c]   : figure[2*c+1];
        assign standby_margin = {1'b0, figure_standby} + {1'b0, hyst};

        assign decide      = evaluate[c];
        assign cond_fade   = figure_active > fade_thr;
        assign cond_conv   = figure_standby < conv_thr;
        assign cond_margin = standby_margin < {1'b0, figure_active};

        // Crossfade decision
        assign holdoff_next = (holdoff_count == HOLDOFF_MAX) ? HOLDOFF_MAX : holdoff_count + 12'd1;
        assign holdoff_over = holdoff_next >= holdoff_symbols;
        assign running      = (k != 7'd0);
        assign busy         = running || (prev_k != 7'd0);
        assign swap         = (k == K_FULL);
        assign start_auto   = !busy && cond_conv && (pending || (cond_fade && cond_margin && holdoff_over));
        assign start_revert = revert[c] && !lockout[c] && (role != active_init[c]) && !busy && cond_conv && holdoff_over;
        assign start        = (start_auto && (pending || !lockout[c])) || start_revert;

        // Roles, k and fade state for the symbol after next
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                role          <= 1'b0;
                k             <= '0;
                faded         <= 1'b0;
                holdoff_count <= '0;
                prev_role     <= 1'b0;
                prev_k        <= '0;
                prev_faded    <= 1'b0;
                eval_parity   <= 1'b0;
            end else if (init) begin
                role      <= active_init[c];
                prev_role <= active_init[c];
            end else if (decide) begin
                prev_role     <= role;
                prev_k        <= k;
                prev_faded    <= faded;
                eval_parity   <= !eval_parity;
                faded         <= cond_fade;
                holdoff_count <= holdoff_next;

                // The hold-off counts from the first symbol with the new
                // roles, so it restarts after the symbol with k = 64.
                if (prev_k == K_FULL) begin
                    holdoff_count <= '0;
                end

                if (swap) begin
                    role <= !role;
                    k    <= '0;
                end else if (running) begin
                    k <= k + 7'd1;
                end else if (start) begin
                    k <= 7'd1;
                end
            end
        end

        // Role swaps, counted up to 255. A clear in the cycle of a swap
        // leaves that swap counted.
        assign counted = !init && decide && swap;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                swaps <= '0;
            end else if (clear_counts) begin
                swaps <= {7'd0, counted};
            end else if (counted && (swaps != 8'hff)) begin
                swaps <= swaps + 8'd1;
            end
        end

        // Symbol m takes the state left by the evaluation of symbol m - 2
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                arrive_parity <= 1'b0;
            end else if (arrive[c]) begin
                arrive_parity <= !arrive_parity;
            end
        end

        assign take_prev      = (eval_parity == arrive_parity);
        assign next_active[c] = take_prev ? prev_role  : role;
        assign next_k[c]      = take_prev ? prev_k     : k;
        assign next_fade[c]   = take_prev ? prev_faded : faded;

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
        assign active[c]        = role;
        assign fade[c]          = faded;
        assign crossfade[c]     = running;
        assign force_pending[c] = pending;
        assign force_dropped[c] = dropped;
        assign switches[c]      = swaps;

    end

endmodule
