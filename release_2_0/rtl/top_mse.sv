// ============================================================================
// top_mse.sv : MSE monitors of the two branches of one carrier
// ============================================================================

module top_mse (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             start,
    input  logic [1:0][31:0] filter_out,
    input  logic [31:0]      decision,
    input  logic [1:0]       own_point,
    input  logic [2:0]       qam,
    input  logic [3:0]       leak,
    input  logic [1:0]       full_scale,

    output logic             updated,
    output logic [1:0][15:0] figure
);

    localparam logic [26:0] FULL_SCALE = {27{1'b1}};

    logic             second;
    logic             branch_e;
    logic             branch_s;
    logic             branch_p;

    logic             error_clk;
    logic             parts_clk;
    logic             power_clk;
    logic             step_clk;
    logic [31:0]      sample;
    logic [15:0]      own_i;
    logic [15:0]      own_q;
    logic [15:0]      reference_i;
    logic [15:0]      reference_q;
    logic [16:0]      diff_i;
    logic [16:0]      diff_q;
    logic [20:0]      scaled_i;
    logic [20:0]      scaled_q;

    logic             error_valid;
    logic [13:0]      error_i;
    logic [13:0]      error_q;

    logic             parts_valid;
    logic [12:0]      high_i;
    logic [13:0]      cross_i;
    logic [13:0]      low_i;
    logic [12:0]      high_q;
    logic [13:0]      cross_q;
    logic [13:0]      low_q;
    logic             clip;

    logic             power_valid;
    logic [26:0]      power;
    logic [26:0]      power_sum;

    logic             step_slot;
    logic             step_apply;
    logic             step_branch;
    logic [26:0]      step;
    logic [26:0]      step_full;
    logic [1:0][26:0] average;
    logic [26:0]      average_next;

    function automatic logic [13:0] sat14(input logic [20:0] value);
        if (value[20] && (value[19:13] != 7'h7f)) begin
            return 14'h2000;
        end else if (!value[20] && (value[19:13] != 7'h00)) begin
            return 14'h1fff;
        end else begin
            return value[13:0];
        end
    endfunction

    // Both branches share one datapath, branch 1 a cycle behind branch 0

    // Error against the decision or the own nearest point
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second <= 1'b0;
        end else begin
            second <= start;
        end
    end

    assign sample = second ? filter_out[1] : filter_out[0];

    top_nearest_point u_own_i (
        .value (sample[31:16]),
        .qam   (qam),
        .point (own_i)
    );

    top_nearest_point u_own_q (
        .value (sample[15:0]),
        .qam   (qam),
        .point (own_q)
    );

    assign reference_i = own_point[second] ? own_i : decision[31:16];
    assign reference_q = own_point[second] ? own_q : decision[15:0];
    assign diff_i      = {reference_i[15], reference_i} - {sample[31], sample[31:16]};
    assign diff_q      = {reference_q[15], reference_q} - {sample[15], sample[15:0]};
    assign scaled_i    = {{4{diff_i[16]}}, diff_i} << (qam - 3'd1);
    assign scaled_q    = {{4{diff_q[16]}}, diff_q} << (qam - 3'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            branch_e    <= 1'b0;
        end else begin
            error_valid <= start || second;
            branch_e    <= second;
        end
    end

    clock_gate u_error_gate (
        .clk       (clk),
        .enable    (start || second || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (error_clk)
    );

    always_ff @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_i <= '0;
            error_q <= '0;
        end else begin
            error_i <= sat14(scaled_i);
            error_q <= sat14(scaled_q);
        end
    end

    // Squares as three partial products of e = 128 h + l
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parts_valid <= 1'b0;
            branch_s    <= 1'b0;
        end else begin
            parts_valid <= error_valid;
            branch_s    <= branch_e;
        end
    end

    clock_gate u_parts_gate (
        .clk       (clk),
        .enable    (error_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (parts_clk)
    );

    always_ff @(posedge parts_clk or negedge rst_n) begin
        if (!rst_n) begin
            high_i      <= '0;
            cross_i     <= '0;
            low_i       <= '0;
            high_q      <= '0;
            cross_q     <= '0;
            low_q       <= '0;
            clip        <= 1'b0;
        end else begin
            high_i      <= 13'($signed(error_i[13:7]) * $signed(error_i[13:7]));
            cross_i     <= 14'($signed(error_i[13:7]) * $signed({1'b0, error_i[6:0]}));
            low_i       <= 14'(error_i[6:0] * error_i[6:0]);
            high_q      <= 13'($signed(error_q[13:7]) * $signed(error_q[13:7]));
            cross_q     <= 14'($signed(error_q[13:7]) * $signed({1'b0, error_q[6:0]}));
            low_q       <= 14'(error_q[6:0] * error_q[6:0]);
            clip        <= (error_i == 14'h2000) && (error_q == 14'h2000);
        end
    end

    // Power. Both parts at -8192 give 2^27, which the clip bit turns into
    // full scale.
    assign power_sum = ({14'd0, high_i} << 14) + ({{13{cross_i[13]}}, cross_i} << 8) + {13'd0, low_i}
                     + ({14'd0, high_q} << 14) + ({{13{cross_q[13]}}, cross_q} << 8) + {13'd0, low_q}
                     - {26'd0, clip};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_valid <= 1'b0;
            branch_p    <= 1'b0;
        end else begin
            power_valid <= parts_valid;
            branch_p    <= branch_s;
        end
    end

    clock_gate u_power_gate (
        .clk       (clk),
        .enable    (parts_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (power_clk)
    );

    always_ff @(posedge power_clk or negedge rst_n) begin
        if (!rst_n) begin
            power <= '0;
        end else begin
            power <= power_sum;
        end
    end

    // Leak step. A full-scale set in the same cycle makes the step stale, so
    // it is not applied.
    assign step_full = 27'($signed({1'b0, power} - {1'b0, average[branch_p]}) >>> leak);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_slot   <= 1'b0;
            step_apply  <= 1'b0;
            step_branch <= 1'b0;
        end else begin
            step_slot   <= power_valid;
            step_apply  <= power_valid && !full_scale[branch_p];
            step_branch <= branch_p;
        end
    end

    clock_gate u_step_gate (
        .clk       (clk),
        .enable    (power_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else begin
            step <= step_full;
        end
    end

    // Averages
    assign average_next = average[step_branch] + step;

    for (genvar b = 0; b < 2; b++) begin : g_average
        logic average_clk;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (full_scale[b] || (step_apply && (step_branch == 1'(b))) || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (average_clk)
        );

        always_ff @(posedge average_clk or negedge rst_n) begin
            if (!rst_n) begin
                average[b] <= FULL_SCALE;
            end else if (full_scale[b]) begin
                average[b] <= FULL_SCALE;
            end else if (step_apply && (step_branch == 1'(b))) begin
                average[b] <= average_next;
            end
        end

        assign figure[b] = average[b][26:11];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            updated <= 1'b0;
        end else begin
            updated <= step_slot && step_branch;
        end
    end

endmodule
