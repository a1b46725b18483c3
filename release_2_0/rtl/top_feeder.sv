// ============================================================================
// top_feeder.sv : symbol feeder for the two branches of one carrier
// ============================================================================

module top_feeder #(
    parameter int STEPS = 6
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             feed_enable,
    input  logic [1:0][8:0]  delay,
    input  logic [1:0][11:0] write_count,
    input  logic [1:0]       write_valid,
    input  logic             slip,
    input  logic             standby,
    input  logic             crossfade,

    output logic             read_enable,
    output logic [1:0][8:0]  read_addr,
    output logic [1:0][11:0] read_pointer,
    output logic             shift,
    output logic             smp_valid,
    output logic [1:0]       mse_reset
);

    localparam int GAP_BITS = $clog2(STEPS + 1);

    logic                pointer_clk;
    logic                started;
    logic [1:0][11:0]    pointer;
    logic [1:0][8:0]     delay_applied;
    logic [1:0][8:0]     delay_taken;
    logic [1:0]          delay_differs;
    logic [1:0][11:0]    target;
    logic                pointer_moved;
    logic                slip_pending;
    logic [GAP_BITS-1:0] gap;
    logic [3:0]          pair_phase;

    logic [8:0]          common;
    logic [1:0][11:0]    fill;
    logic [1:0][11:0]    fill_target;
    logic [1:0]          ready_same;
    logic [1:0]          ready_slip;
    logic [1:0]          ready_target;
    logic [1:0]          ready;
    logic                settled;
    logic [1:0]          change;
    logic                apply_delay;
    logic                adjust;
    logic                gap_done;
    logic                issue;

    // Pointer conditions
    assign common = (delay[0] > delay[1]) ? delay[0] : delay[1];

    // A new delay and the pointer it gives are registered first, which
    // keeps the comparison and the sums off the pointer's own path. The
    // pointer taken for the sum may be a cycle old, so a delay is applied
    // only when the pointer stood still in the cycle before. A delay that
    // is applied clears its own request in that cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_taken   <= '0;
            delay_differs <= '0;
            target        <= '0;
            pointer_moved <= 1'b0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                delay_taken[b]   <= delay[b];
                delay_differs[b] <= started && (delay[b] != delay_applied[b]) && !(change[b] && apply_delay);
                target[b]        <= pointer[b] + 12'(delay_applied[b]) - 12'(delay[b]);
            end
            pointer_moved <= adjust || issue;
        end
    end

    // Ready registers. A branch is ready when samples R and R + 1 are
    // counted. The register looks one cycle ahead, with the sample counted
    // at this edge and with the pointer that this edge leaves: as it
    // stands, after a slip, or at its target. After a symbol the gap keeps
    // the feeder idle until the register has caught up. A counted word
    // reaches the macro one cycle later, and the read address register adds
    // a cycle, so a read never meets the write of its word.
    for (genvar b = 0; b < 2; b++) begin : g_branch
        assign fill[b]         = write_count[b] - pointer[b];
        assign fill_target[b]  = write_count[b] - target[b];
        assign ready_same[b]   = !fill[b][11] && (fill[b][10:0] >= (write_valid[b] ? 11'd1 : 11'd2));
        assign ready_slip[b]   = !fill[b][11] && (fill[b][10:0] >= (write_valid[b] ? 11'd2 : 11'd3));
        assign ready_target[b] = !fill_target[b][11] && (fill_target[b][10:0] >= (write_valid[b] ? 11'd1 : 11'd2));
        assign change[b]       = delay_differs[b] && (standby == 1'(b)) && !crossfade;
    end

    // A symbol that is due goes first. Slips and delay changes wait for a
    // cycle without one, so they never delay a read: a later read would
    // bring the oldest word of a branch at D = 509 within two edges of its
    // next write. A slip goes before a delay change.
    assign gap_done    = (gap == GAP_BITS'(STEPS));
    assign issue       = started && gap_done && (ready == 2'b11);
    assign apply_delay = started && !issue && !slip_pending && !pointer_moved;
    assign adjust      = started && !issue && (slip_pending || ((change != 2'b00) && !pointer_moved));

    // Pointers follow the delays until the first symbol, so delays written
    // after reset but before traffic are taken as the initial ones.
    clock_gate u_pointer_gate (
        .clk       (clk),
        .enable    (!started || adjust || issue || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            started       <= 1'b0;
            pointer       <= '0;
            delay_applied <= '0;
        end else if (!started) begin
            started <= feed_enable && (ready == 2'b11) && settled && (delay == delay_applied);
            for (int b = 0; b < 2; b++) begin
                pointer[b]       <= {3'd0, common - delay[b]};
                delay_applied[b] <= delay[b];
            end
        end else if (issue) begin
            for (int b = 0; b < 2; b++) begin
                pointer[b] <= pointer[b] + 12'd2;
            end
        end else if (slip_pending) begin
            for (int b = 0; b < 2; b++) begin
                pointer[b] <= pointer[b] + 12'd1;
            end
        end else if (adjust) begin
            for (int b = 0; b < 2; b++) begin
                if (change[b]) begin
                    pointer[b]       <= target[b];
                    delay_applied[b] <= delay_taken[b];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slip_pending <= 1'b0;
        end else if (slip) begin
            slip_pending <= 1'b1;
        end else if (adjust) begin
            slip_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready   <= '0;
            settled <= 1'b0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (!started || issue) begin
                    ready[b] <= ready_same[b];
                end else if (slip_pending) begin
                    ready[b] <= ready_slip[b];
                end else if (adjust && change[b]) begin
                    ready[b] <= ready_target[b];
                end else begin
                    ready[b] <= ready_same[b];
                end
            end
            settled <= (delay == delay_applied);
        end
    end

    // Symbol spacing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap <= GAP_BITS'(STEPS);
        end else if (issue) begin
            gap <= GAP_BITS'(1);
        end else if (!gap_done) begin
            gap <= gap + GAP_BITS'(1);
        end
    end

    // Reads of the pair and sample valid. The macro's read takes two
    // cycles, so sample R + 1 is read two edges after sample R and the port
    // never reads in consecutive cycles. The pair is complete in the read
    // registers four edges after the first read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_phase  <= '0;
            read_enable <= 1'b0;
            read_addr   <= '0;
            shift       <= 1'b0;
            smp_valid   <= 1'b0;
        end else begin
            pair_phase  <= {pair_phase[2:0], issue};
            read_enable <= issue || pair_phase[1];
            shift       <= pair_phase[3];
            smp_valid   <= shift;
            for (int b = 0; b < 2; b++) begin
                if (issue) begin
                    read_addr[b] <= pointer[b][8:0];
                end else if (pair_phase[1]) begin
                    read_addr[b] <= read_addr[b] + 9'd1;
                end
            end
        end
    end

    assign read_pointer = pointer;
    assign mse_reset    = apply_delay ? change : 2'b00;

endmodule
