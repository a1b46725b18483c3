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
    input  logic [1:0][7:0]  delay,
    input  logic [1:0][11:0] write_count,
    input  logic             slip,
    input  logic             standby,
    input  logic             crossfade,

    output logic             read_enable,
    output logic [1:0][7:0]  read_addr,
    output logic [1:0][11:0] read_pointer,
    output logic             shift,
    output logic             smp_valid,
    output logic [1:0]       mse_reset
);

    localparam int GAP_BITS = $clog2(STEPS + 1);

    logic                pointer_clk;
    logic                started;
    logic [1:0][11:0]    pointer;
    logic [1:0][7:0]     delay_applied;
    logic                slip_pending;
    logic [GAP_BITS-1:0] gap;
    logic                second_read;
    logic                read_wait;

    logic [7:0]          common;
    logic [1:0][11:0]    fill;
    logic [1:0][8:0]     delay_step;
    logic [1:0][11:0]    adjust_step;
    logic [1:0]          ready;
    logic [1:0]          change;
    logic                adjust;
    logic                gap_done;
    logic                issue;

    // Pointer conditions
    assign common = (delay[0] > delay[1]) ? delay[0] : delay[1];

    // A counted word reaches the macro one cycle later, and the read address
    // register adds a cycle, so a read never meets the write of its word.
    for (genvar b = 0; b < 2; b++) begin : g_branch
        assign fill[b]        = write_count[b] - pointer[b];
        assign ready[b]       = !fill[b][11] && (fill[b][10:0] > 11'd1);
        assign change[b]      = started && (delay[b] != delay_applied[b]) && (standby == 1'(b)) && !crossfade;
        assign delay_step[b]  = {1'b0, delay_applied[b]} - {1'b0, delay[b]};
        assign adjust_step[b] = change[b] ? {{3{delay_step[b][8]}}, delay_step[b]} : 12'd0;
    end

    // Slips and delay changes go between symbols, never with one
    assign adjust   = started && (slip_pending || (change != 2'b00));
    assign gap_done = (gap == GAP_BITS'(STEPS));
    assign issue    = started && !adjust && gap_done && (ready == 2'b11);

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
            started <= feed_enable && (ready == 2'b11) && (delay == delay_applied);
            for (int b = 0; b < 2; b++) begin
                pointer[b]       <= {4'd0, common - delay[b]};
                delay_applied[b] <= delay[b];
            end
        end else if (adjust) begin
            for (int b = 0; b < 2; b++) begin
                pointer[b] <= pointer[b] + adjust_step[b] + {11'd0, slip_pending};
                if (change[b]) begin
                    delay_applied[b] <= delay[b];
                end
            end
        end else if (issue) begin
            for (int b = 0; b < 2; b++) begin
                pointer[b] <= pointer[b] + 12'd2;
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

    // Reads of the pair and sample valid
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            read_addr   <= '0;
            second_read <= 1'b0;
            read_wait   <= 1'b0;
            shift       <= 1'b0;
            smp_valid   <= 1'b0;
        end else begin
            read_enable <= issue || second_read;
            second_read <= issue;
            read_wait   <= second_read;
            shift       <= read_wait;
            smp_valid   <= shift;
            for (int b = 0; b < 2; b++) begin
                if (issue) begin
                    read_addr[b] <= pointer[b][7:0];
                end else if (second_read) begin
                    read_addr[b] <= read_addr[b] + 8'd1;
                end
            end
        end
    end

    assign read_pointer = pointer;
    assign mse_reset    = change;

endmodule
