// ============================================================================
// top_mse.sv : MSE monitors of the two branches of one carrier
// ============================================================================

module top_mse (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             prepare,
    input  logic             start,
    input  logic [1:0][31:0] filter_out,
    input  logic [31:0]      decision,
    input  logic [1:0]       own_point,
    input  logic [2:0]       qam,
    input  logic [3:0]       leak,
    input  logic [1:0]       full_scale,

    output logic             updated,
    output logic             evaluating,
    output logic [1:0][15:0] figure,
    output logic [1:0][15:0] fast_figure
);

    localparam logic [26:0] FULL_SCALE = {27{1'b1}};

    logic             second;
    logic             branch_d;
    logic             branch_e;
    logic             branch_s;
    logic             branch_p;
    logic             branch_t;

    logic             own_clk;
    logic             difference_clk;
    logic             error_clk;
    logic             parts_clk;
    logic             power_clk;
    logic             delta_clk;
    logic             step_clk;

    logic [1:0][31:0] own_nearest;
    logic [31:0]      own;
    logic [31:0]      sample;
    logic [1:0][16:0] to_own;
    logic [1:0][16:0] to_decision;

    logic             difference_valid;
    logic [1:0][16:0] difference;
    logic [2:0]       scale;
    logic [1:0][20:0] scaled;

    logic             error_valid;
    logic [1:0][13:0] error;

    logic             parts_valid;
    logic [1:0][12:0] high;
    logic [1:0][19:0] cross_sum;
    logic [1:0][19:0] cross_carry;
    logic [1:0][13:0] low;
    logic             clip;

    logic [55:0]      power_first;
    logic [55:0]      power_second;
    logic [55:0]      power_third;
    logic [55:0]      power_rows;
    logic             power_valid;
    logic             power_fresh;
    logic [27:0]      power_sum;
    logic [27:0]      power_carry;
    logic [26:0]      base;

    // Bit 0 of the carry row is zero and takes the +1 of the subtraction
    /* verilator lint_off UNUSEDSIGNAL */
    logic [55:0]      delta_rows;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [16:0]      delta_low_next;
    logic             delta_valid;
    logic             delta_fresh;
    logic [15:0]      delta_low;
    logic             delta_low_carry;
    logic [11:0]      delta_high_sum;
    logic [11:0]      delta_high_carry;
    logic [26:0]      delta_base;
    logic [11:0]      delta_high;
    logic             shift_clk;
    logic             shift_valid;
    logic             shift_fresh;
    logic             branch_u;
    logic [26:0]      step_full;
    logic [26:0]      step;
    logic [26:0]      shift_base;
    logic [14:0]      average_low_next;

    logic             step_slot;
    logic             step_apply;
    logic             step_branch;
    logic [13:0]      average_low;
    logic             average_low_carry;
    logic [12:0]      step_high;
    logic [12:0]      base_high;
    logic [1:0][26:0] average;
    logic [26:0]      average_next;
    logic             measured;

    logic [26:0]      fast_base;
    // Bit 0 of the carry row takes the +1 of the subtraction, and the three
    // low bits of the difference only carry into the step
    /* verilator lint_off UNUSEDSIGNAL */
    logic [55:0]      fast_rows;
    logic [27:0]      fast_difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [24:0]      fast_step;
    logic [26:0]      fast_next;
    logic [1:0][26:0] fast;

    // Carry-save adder: {carry, sum} of three rows
    function automatic logic [55:0] carry_save(input logic [27:0] a, input logic [27:0] b,
                                               input logic [27:0] c);
        return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
    endfunction

    // h l of e = 128 h + l, h signed and l unsigned, as two rows whose sum
    // is the product modulo 2^20. That is exact for the power, which is
    // formed modulo 2^28 with the product shifted by 8.
    function automatic logic [39:0] cross_rows(input logic [13:0] value);
        logic [6:0][27:0] rows;
        logic [55:0]      first_level;
        logic [55:0]      second_level;
        logic [55:0]      third_level;
        logic [55:0]      fourth_level;
        // Bits 20 and above of the last rows are not needed
        /* verilator lint_off UNUSEDSIGNAL */
        logic [55:0]      fifth_level;
        /* verilator lint_on UNUSEDSIGNAL */

        for (int j = 0; j < 7; j++) begin
            rows[j] = value[j] ? 28'($signed(value[13:7])) << j : 28'd0;
        end
        first_level  = carry_save(rows[0], rows[1], rows[2]);
        second_level = carry_save(rows[3], rows[4], rows[5]);
        third_level  = carry_save(first_level[27:0], first_level[55:28], second_level[27:0]);
        fourth_level = carry_save(third_level[27:0], third_level[55:28], second_level[55:28]);
        fifth_level  = carry_save(fourth_level[27:0], fourth_level[55:28], rows[6]);
        return {fifth_level[47:28], fifth_level[19:0]};
    endfunction

    function automatic logic [13:0] sat14(input logic [20:0] value);
        if (value[20] && (value[19:13] != 7'h7f)) begin
            return 14'h2000;
        end else if (!value[20] && (value[19:13] != 7'h00)) begin
            return 14'h1fff;
        end else begin
            return value[13:0];
        end
    endfunction

    // Both branches share one datapath, branch 1 a cycle behind branch 0.
    // Entry 0 of the I/Q pairs below is I, entry 1 is Q.

    // Sample and nearest point of branch 0 are taken at the edge before
    // the difference, and those of branch 1 at the next. Neither needs a
    // slicer or a select in front of the difference.
    for (genvar b = 0; b < 2; b++) begin : g_own
        top_nearest_point u_own_i (
            .value (filter_out[b][31:16]),
            .qam   (qam),
            .point (own_nearest[b][31:16])
        );

        top_nearest_point u_own_q (
            .value (filter_out[b][15:0]),
            .qam   (qam),
            .point (own_nearest[b][15:0])
        );
    end

    clock_gate u_own_gate (
        .clk       (clk),
        .enable    (prepare || start || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (own_clk)
    );

    always_ff @(posedge own_clk or negedge rst_n) begin
        if (!rst_n) begin
            own    <= '0;
            sample <= '0;
        end else begin
            own    <= prepare ? own_nearest[0] : own_nearest[1];
            sample <= prepare ? filter_out[0] : filter_out[1];
        end
    end

    // Difference to the decision or to the own nearest point, chosen before
    // its register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second <= 1'b0;
        end else begin
            second <= start;
        end
    end

    for (genvar p = 0; p < 2; p++) begin : g_difference
        assign to_own[p]      = {own[16*(1-p)+15], own[16*(1-p)+:16]}
                              - {sample[16*(1-p)+15], sample[16*(1-p)+:16]};
        assign to_decision[p] = {decision[16*(1-p)+15], decision[16*(1-p)+:16]}
                              - {sample[16*(1-p)+15], sample[16*(1-p)+:16]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_valid <= 1'b0;
            branch_d         <= 1'b0;
        end else begin
            difference_valid <= start || second;
            branch_d         <= second;
        end
    end

    clock_gate u_difference_gate (
        .clk       (clk),
        .enable    (start || second || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (difference_clk)
    );

    always_ff @(posedge difference_clk or negedge rst_n) begin
        if (!rst_n) begin
            difference <= '0;
            scale      <= '0;
        end else begin
            difference <= own_point[second] ? to_own : to_decision;
            scale      <= qam - 3'd1;
        end
    end

    // Error scaled to the point spacing
    for (genvar p = 0; p < 2; p++) begin : g_scaled
        assign scaled[p] = {{4{difference[p][16]}}, difference[p]} << scale;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            branch_e    <= 1'b0;
        end else begin
            error_valid <= difference_valid;
            branch_e    <= branch_d;
        end
    end

    clock_gate u_error_gate (
        .clk       (clk),
        .enable    (difference_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (error_clk)
    );

    always_ff @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= '0;
        end else begin
            error[0] <= sat14(scaled[0]);
            error[1] <= sat14(scaled[1]);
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
            high  <= '0;
            cross_sum   <= '0;
            cross_carry <= '0;
            low   <= '0;
            clip  <= 1'b0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                high[p]  <= 13'($signed(error[p][13:7]) * $signed(error[p][13:7]));
                {cross_carry[p], cross_sum[p]} <= cross_rows(error[p]);
                low[p]   <= 14'(error[p][6:0] * error[p][6:0]);
            end
            clip <= (error[0] == 14'h2000) && (error[1] == 14'h2000);
        end
    end

    // Power in carry-save form, exact modulo 2^28. h^2 and l^2 do not
    // overlap and are joined. Both parts at -8192 give 2^27, which the clip
    // bit turns into full scale.
    assign power_first  = carry_save(28'({high[0], low[0]}), 28'({high[1], low[1]}),
                                     {cross_sum[0], 8'd0});
    assign power_second = carry_save(power_first[27:0], power_first[55:28], {cross_carry[0], 8'd0});
    assign power_third  = carry_save(power_second[27:0], power_second[55:28], {cross_sum[1], 8'd0});
    assign power_rows   = carry_save(power_third[27:0], power_third[55:28], {cross_carry[1], 8'd0});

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

    // The average before the update is taken beside the power
    always_ff @(posedge power_clk or negedge rst_n) begin
        if (!rst_n) begin
            power_sum   <= '0;
            power_carry <= '0;
            base        <= '0;
        end else begin
            power_sum   <= clip ? {1'b0, FULL_SCALE} : power_rows[27:0];
            power_carry <= clip ? 28'd0 : power_rows[55:28];
            base        <= average[branch_s];
        end
    end

    // Difference to the average (p - m). Its carry chain runs over the low
    // 16 bits here and over the rest with the shift.
    assign delta_rows     = carry_save(power_sum, power_carry, ~{1'b0, base});
    assign delta_low_next = {1'b0, delta_rows[15:0]} + {1'b0, delta_rows[43:29], 1'b1};

    // A full-scale set while the update is on its way makes it stale, so it
    // is not applied.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_fresh <= 1'b0;
            delta_valid <= 1'b0;
            delta_fresh <= 1'b0;
            branch_t    <= 1'b0;
            shift_valid <= 1'b0;
            shift_fresh <= 1'b0;
            branch_u    <= 1'b0;
            step_slot   <= 1'b0;
            step_apply  <= 1'b0;
            step_branch <= 1'b0;
        end else begin
            power_fresh <= parts_valid && !full_scale[branch_s];
            delta_valid <= power_valid;
            delta_fresh <= power_fresh && !full_scale[branch_p];
            branch_t    <= branch_p;
            shift_valid <= delta_valid;
            shift_fresh <= delta_fresh && !full_scale[branch_t];
            branch_u    <= branch_t;
            step_slot   <= shift_valid;
            step_apply  <= shift_fresh && !full_scale[branch_u];
            step_branch <= branch_u;
        end
    end

    clock_gate u_delta_gate (
        .clk       (clk),
        .enable    (power_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (delta_clk)
    );

    always_ff @(posedge delta_clk or negedge rst_n) begin
        if (!rst_n) begin
            delta_low        <= '0;
            delta_low_carry  <= 1'b0;
            delta_high_sum   <= '0;
            delta_high_carry <= '0;
            delta_base       <= '0;
            fast_step        <= '0;
        end else begin
            delta_low        <= delta_low_next[15:0];
            delta_low_carry  <= delta_low_next[16];
            delta_high_sum   <= delta_rows[27:16];
            delta_high_carry <= delta_rows[55:44];
            delta_base       <= base;
            fast_step        <= fast_difference[27:3];
        end
    end

    // Upper carry chain of the difference and the leak step
    assign delta_high = delta_high_sum + delta_high_carry + 12'(delta_low_carry);
    assign step_full  = 27'($signed({delta_high, delta_low}) >>> leak);

    clock_gate u_shift_gate (
        .clk       (clk),
        .enable    (delta_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            step       <= '0;
            shift_base <= '0;
        end else begin
            step       <= step_full;
            shift_base <= delta_base;
        end
    end

    // Low half of the new average
    assign average_low_next = {1'b0, shift_base[13:0]} + {1'b0, step[13:0]};

    clock_gate u_step_gate (
        .clk       (clk),
        .enable    (shift_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            average_low       <= '0;
            average_low_carry <= 1'b0;
            step_high         <= '0;
            base_high         <= '0;
        end else begin
            average_low       <= average_low_next[13:0];
            average_low_carry <= average_low_next[14];
            step_high         <= step[26:14];
            base_high         <= shift_base[26:14];
        end
    end

    // Averages
    assign average_next = {base_high + step_high + 13'(average_low_carry), average_low};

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

    // Fast averages, leak 3. The whole difference p - f is formed beside the
    // low half of p - m, and the step is added at the next edge, two edges
    // before the average loads. Both stages read the fast average itself,
    // which only a full-scale set can change in between, and that drops the
    // update. A set at the two edges after it overwrites the update, so the
    // fast average restarts with the slow one.
    assign fast_base       = fast[branch_p];
    assign fast_rows       = carry_save(power_sum, power_carry, ~{1'b0, fast_base});
    assign fast_difference = fast_rows[27:0] + {fast_rows[55:29], 1'b1};
    assign fast_next       = fast[branch_t] + {{2{fast_step[24]}}, fast_step};

    for (genvar b = 0; b < 2; b++) begin : g_fast
        logic fast_clk;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (full_scale[b] || (delta_fresh && (branch_t == 1'(b))) || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (fast_clk)
        );

        always_ff @(posedge fast_clk or negedge rst_n) begin
            if (!rst_n) begin
                fast[b] <= FULL_SCALE;
            end else if (full_scale[b]) begin
                fast[b] <= FULL_SCALE;
            end else if (delta_fresh && (branch_t == 1'(b))) begin
                fast[b] <= fast_next;
            end
        end

        assign fast_figure[b] = fast[b][26:11];
    end

    // Update pulse. It comes a cycle after both averages have loaded,
    // because the switch controller registers its conditions in between.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measured <= 1'b0;
            updated  <= 1'b0;
        end else begin
            measured <= step_slot && step_branch;
            updated  <= measured;
        end
    end

    // The controller takes its conditions at the edge after measured and
    // decides at the edge after updated.
    assign evaluating = measured || updated;

endmodule
