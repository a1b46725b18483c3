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

    logic                base_clk;
    logic                pointer_clk;
    logic                target_clk;
    logic                read_clk;
    logic                started;
    logic [1:0][11:0]    pointer;
    logic [1:0][11:0]    base_taken;
    logic [1:0][8:0]     delay_applied;
    logic [1:0][8:0]     delay_taken;
    logic [1:0]          delay_differs;
    logic [1:0][11:0]    target;
    logic                pointer_moved;
    logic                pointer_loaded;
    logic                slip_pending;
    logic [GAP_BITS-1:0] gap;
    logic [3:0]          pair_phase;

    logic [8:0]          common;
    logic [1:0][11:0]    base;
    logic [1:0][11:0]    start_count;
    logic [1:0]          start_valid;
    logic [1:0][11:0]    avail;
    logic [1:0]          pair_counted;
    logic                start_ready;
    logic                lower;
    logic                equal;
    logic [1:0]          pair_done;
    logic                start_pair;
    logic [9:0]          least;
    logic [11:0]         skip;
    logic [1:0][11:0]    fill;
    logic [1:0][11:0]    fill_target;
    logic [1:0]          ready_same;
    logic [1:0]          ready_slip;
    logic [1:0]          ready_target;
    logic [1:0]          ready;
    logic [1:0]          change;
    logic                apply_delay;
    logic                adjust;
    logic                gap_done;
    logic                issue;

    // Pointer conditions
    assign common = (delay[0] > delay[1]) ? delay[0] : delay[1];

    // A new delay and the pointer it gives are registered first, in the
    // taken delay and the target below, which keeps the comparison and the
    // sums off the pointer's own path. The pointer taken for the sum may be
    // a cycle old, so a delay is applied only when the pointer stood still
    // in the cycle before. A delay that is applied clears its own request
    // in that cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_differs  <= '0;
            pointer_moved  <= 1'b0;
            pointer_loaded <= 1'b1;
        end else begin
            for (int b = 0; b < 2; b++) begin
                delay_differs[b] <= started && (delay[b] != delay_applied[b]) && !(change[b] && apply_delay);
            end
            pointer_moved  <= adjust || issue;
            pointer_loaded <= !started || adjust || issue;
        end
    end

    // The taken delay and the target follow their inputs one edge later.
    // Those move only with a new delay or where the pointer gate was open in
    // the cycle before, which pointer_loaded marks.
    clock_gate u_target_gate (
        .clk       (clk),
        .enable    (pointer_loaded || (delay != delay_taken) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (target_clk)
    );

    always_ff @(posedge target_clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_taken <= '0;
            target      <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                delay_taken[b] <= delay[b];
                target[b]      <= pointer[b] + 12'(delay_applied[b]) - 12'(delay[b]);
            end
        end
    end

    // Start pointers. Until the start, both pointers stand on the newest
    // pair that both branches have counted, in the pair parity of C - D,
    // and older pairs are skipped. A count below C - D (bit 11 set) counts
    // as none. C - D is taken from its register, a cycle old, which keeps
    // the compare and subtract of the delays off the pointer's path. A
    // start needs the delays unchanged for two edges, so the register then
    // holds the delays that the start applies. The counts reach these sums
    // only until the start, after which nothing reads them, so that they
    // stand still while the traffic runs.
    for (genvar b = 0; b < 2; b++) begin : g_start
        assign start_count[b]  = started ? 12'd0 : write_count[b];
        assign start_valid[b]  = write_valid[b] && !started;
        assign base[b]         = {3'd0, common - delay[b]};
        assign avail[b]        = start_count[b] + 12'(start_valid[b]) - base_taken[b];
        assign pair_counted[b] = !avail[b][11] && (avail[b][10:0] >= 11'd2);
    end

    assign start_ready = (pair_counted == 2'b11);
    assign lower       = (avail[0][10:1] < avail[1][10:1]);
    assign equal       = (avail[0][10:1] == avail[1][10:1]);
    assign least       = lower ? avail[0][10:1] : avail[1][10:1];
    assign skip        = start_ready ? {1'b0, least - 10'd1, 1'b0} : 12'd0;

    // The start waits for an edge at which the later branch counts the
    // second sample of a pair. Its first read then follows the write of the
    // pair as closely as every later read does, and the symbols keep that
    // distance, since they come at the arrival rate.
    assign pair_done[0] = start_valid[0] && !avail[0][0] && (lower || equal);
    assign pair_done[1] = start_valid[1] && !avail[1][0] && !lower;
    assign start_pair   = start_ready && (pair_done != 2'b00);

    // Ready registers. A branch is ready when samples R and R + 1 are
    // counted. The register looks one cycle ahead, with the sample counted
    // at this edge and with the pointer that this edge leaves: as it
    // stands, after a slip, at its target, or at the start pointer. The
    // start pointer moves with the counts, so its pair is judged by
    // start_ready, which holds exactly when both branches have counted it,
    // and not by the pointer of the cycle before. After a symbol the gap keeps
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

    // C - D is taken until the start only.
    clock_gate u_base_gate (
        .clk       (clk),
        .enable    (!started || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (base_clk)
    );

    always_ff @(posedge base_clk or negedge rst_n) begin
        if (!rst_n) begin
            base_taken <= '0;
        end else begin
            base_taken <= base;
        end
    end

    // Pointers follow the delays and the counts until the first symbol, so
    // delays written after reset but before traffic are taken as the initial
    // ones, and samples queued before the start are not left in the FIFO.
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
            started <= feed_enable && start_pair && (delay == delay_applied);
            for (int b = 0; b < 2; b++) begin
                pointer[b]       <= base_taken[b] + skip;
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
            ready <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (!started) begin
                    ready[b] <= start_ready;
                end else if (issue) begin
                    ready[b] <= ready_same[b];
                end else if (slip_pending) begin
                    ready[b] <= ready_slip[b];
                end else if (adjust && change[b]) begin
                    ready[b] <= ready_target[b];
                end else begin
                    ready[b] <= ready_same[b];
                end
            end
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
            shift       <= 1'b0;
            smp_valid   <= 1'b0;
        end else begin
            pair_phase  <= {pair_phase[2:0], issue};
            read_enable <= issue || pair_phase[1];
            shift       <= pair_phase[3];
            smp_valid   <= shift;
        end
    end

    // Read addresses
    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (issue || pair_phase[1] || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_addr <= '0;
        end else begin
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
