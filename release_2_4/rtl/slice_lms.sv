// ============================================================================
// slice_lms.sv : error, sign-error gradient, epochs and tap update
// ============================================================================

module slice_lms #(
    parameter int MACS         = 3,
    parameter int STEPS        = 18 / MACS,
    parameter int STEP_BITS    = $clog2(STEPS),
    parameter int LOOP_LATENCY = 7,
    parameter int GRAD_DELAY   = 5,
    parameter int SWAP_SYMBOLS = 10
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic [STEP_BITS-1:0] step,
    input  logic                 symbol_start,
    input  logic                 round_active,
    input  logic                 output_load,
    input  logic [31:0]          eq_data,

    input  logic                 dec_valid,
    input  logic                 dec_hold,
    input  logic [31:0]          dec_data,

    input  logic [MACS*20-1:0]   grad_next,
    input  logic [MACS*24-1:0]   tap_stream,

    input  logic [4:0]           config_step,
    input  logic [11:0]          config_epoch,

    output logic                 update_start,
    output logic                 swap_request,
    output logic [MACS*24-1:0]   update_taps,
    output logic [15:0]          epochs
);

    localparam int SIGN_DEPTH = GRAD_DELAY;
    localparam int SIGN_BITS  = $clog2(SIGN_DEPTH + 1);
    localparam int SLOT_BITS  = $clog2(SIGN_DEPTH);
    localparam int Y_DEPTH    = (LOOP_LATENCY + STEPS - 1) / STEPS;
    localparam int COUNT_BITS = $clog2(SWAP_SYMBOLS + 1);

    localparam int ACC_BANKS  = 3;
    localparam int BANK_DEPTH = STEPS / ACC_BANKS;

    localparam logic [STEP_BITS-1:0] LAST_STEP        = STEP_BITS'(STEPS - 1);
    localparam logic [STEP_BITS-1:0] FIRST_WRITE_STEP = STEP_BITS'(1);

    logic                    dec_valid_q;
    logic                    decision_clk;
    logic                    dec_hold_q;
    logic [31:0]             dec_data_q;

    logic [Y_DEPTH-1:0][31:0] y_entry;
    logic [1:0]              y_count;
    logic [31:0]             y_oldest;
    logic                    error_take;
    logic                    err_valid;
    logic                    err_hold;
    logic                    err_neg_i;
    logic                    err_neg_q;

    logic [2:0]              sign_entry [SIGN_DEPTH];
    logic [SIGN_BITS-1:0]    sign_count;
    logic                    sign_pop;
    logic [SIGN_BITS-1:0]    symbols_seen;
    logic                    sign_take;
    logic                    sign_same;

    logic                    epoch_clk;
    logic                    swap_due;
    logic                    epoch_open;
    logic [11:0]             epoch_left;
    logic [11:0]             epoch_length;
    logic [11:0]             epoch_remaining;
    logic                    after_active;
    logic [COUNT_BITS-1:0]   after_count;
    logic [COUNT_BITS-1:0]   after_next;
    logic                    update_round;
    logic                    update_active;
    logic [4:0]              mu_epoch;
    logic [4:0]              mu_update;

    logic                    acc_restart [MACS];
    logic                    signs_agree [MACS];
    logic                    signs_differ [MACS];
    logic                    grad_neg_i [MACS];
    logic                    grad_neg_q [MACS];
    logic [10:0]             grad_sum [MACS];
    logic [10:0]             grad_diff [MACS];
    logic [10:0]             term_i [MACS];
    logic [10:0]             term_q [MACS];

    logic [ACC_BANKS-1:0]    acc_select;
    logic signed [23:0]      acc_front_i [MACS][ACC_BANKS];
    logic signed [23:0]      acc_front_q [MACS][ACC_BANKS];
    logic [23:0]             acc_now_i [MACS];
    logic [23:0]             acc_now_q [MACS];
    logic [23:0]             acc_next_i [MACS];
    logic [23:0]             acc_next_q [MACS];

    logic                    update_clk;
    logic signed [13:0]      scaled_i [MACS];
    logic signed [13:0]      scaled_q [MACS];
    logic [23:0]             tap_old [MACS];
    logic                    update_write;
    logic                    write_clk;

    // Decision input register. The decision is read only in the cycle after
    // its valid, so the word loads only with the valid.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid_q <= 1'b0;
        end else begin
            dec_valid_q <= dec_valid;
        end
    end

    clock_gate u_decision_gate (
        .clk       (clk),
        .enable    (dec_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (decision_clk)
    );

    always_ff @(posedge decision_clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_hold_q <= 1'b0;
            dec_data_q <= '0;
        end else begin
            dec_hold_q <= dec_hold;
            dec_data_q <= dec_data;
        end
    end

    // Filter outputs awaiting their decision
    assign y_entry[0] = eq_data;

    if (Y_DEPTH > 1) begin : g_y_queue
        logic [Y_DEPTH-1:1][31:0] y_saved;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                y_saved <= '0;
            end else if (output_load) begin
                y_saved[1] <= eq_data;
                for (int k = 2; k < Y_DEPTH; k++) begin
                    y_saved[k] <= y_saved[k-1];
                end
            end
        end

        assign y_entry[Y_DEPTH-1:1] = y_saved;
    end

    assign error_take = dec_valid_q && (y_count != 2'd0);

    always_comb begin
        y_oldest = y_entry[0];
        for (int k = 1; k < Y_DEPTH; k++) begin
            if (y_count == 2'(k + 1)) begin
                y_oldest = y_entry[k];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_count <= '0;
        end else if (output_load && !error_take) begin
            if (y_count != 2'(Y_DEPTH)) begin
                y_count <= y_count + 2'd1;
            end
        end else if (error_take && !output_load) begin
            y_count <= y_count - 2'd1;
        end
    end

    // Error register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err_valid <= 1'b0;
            err_hold  <= 1'b0;
            err_neg_i <= 1'b0;
            err_neg_q <= 1'b0;
        end else begin
            err_valid <= error_take;
            if (error_take) begin
                err_hold  <= dec_hold_q;
                err_neg_i <= $signed(dec_data_q[31:16]) < $signed(y_oldest[31:16]);
                err_neg_q <= $signed(dec_data_q[15:0]) < $signed(y_oldest[15:0]);
            end
        end
    end

    // Sign queue
    assign sign_pop = symbol_start && (symbols_seen == SIGN_BITS'(GRAD_DELAY)) && (sign_count != '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < SIGN_DEPTH; k++) begin
                sign_entry[k] <= '0;
            end
            sign_count <= '0;
        end else begin
            if (sign_pop) begin
                for (int k = 0; k < SIGN_DEPTH - 1; k++) begin
                    sign_entry[k] <= sign_entry[k+1];
                end
            end
            if (err_valid && (sign_pop || sign_count != SIGN_BITS'(SIGN_DEPTH))) begin
                sign_entry[SLOT_BITS'(sign_count - SIGN_BITS'(sign_pop))] <= {err_neg_i, err_neg_q, err_hold};
            end
            if (err_valid && !sign_pop && sign_count != SIGN_BITS'(SIGN_DEPTH)) begin
                sign_count <= sign_count + 1'b1;
            end else if (sign_pop && !err_valid) begin
                sign_count <= sign_count - 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbols_seen <= '0;
        end else if (symbol_start && symbols_seen != SIGN_BITS'(GRAD_DELAY)) begin
            symbols_seen <= symbols_seen + 1'b1;
        end
    end

    // An epoch takes its length and step size at its first symbol. The step
    // size is handed on at its last symbol, because the next epoch may start
    // before the update round.
    assign epoch_length    = (config_epoch < 12'(SWAP_SYMBOLS)) ? 12'(SWAP_SYMBOLS) : config_epoch;
    assign epoch_remaining = epoch_open ? epoch_length - 12'd1 : epoch_left - 12'd1;
    assign after_next      = after_count + 1'b1;
    assign update_round    = after_active && (after_next == COUNT_BITS'(GRAD_DELAY + 1));

    // The epoch registers load only at the first cycle of a symbol.
    clock_gate u_epoch_gate (
        .clk       (clk),
        .enable    (symbol_start || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (epoch_clk)
    );

    always_ff @(posedge epoch_clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_open   <= 1'b1;
            epoch_left   <= '0;
            after_active <= 1'b0;
            after_count  <= '0;
            mu_epoch     <= '0;
            mu_update    <= '0;
            epochs       <= '0;
        end else begin
            epoch_left <= epoch_remaining;
            epoch_open <= (epoch_remaining == 12'd0);
            if (epoch_open) begin
                mu_epoch <= config_step;
            end
            if (update_round) begin
                epochs <= epochs + 16'd1;
            end
            if (epoch_remaining == 12'd0) begin
                mu_update    <= mu_epoch;
                after_active <= 1'b1;
                after_count  <= '0;
            end else if (after_active) begin
                after_count <= after_next;
                if (after_next == COUNT_BITS'(SWAP_SYMBOLS - 1)) begin
                    after_active <= 1'b0;
                end
            end
        end
    end

    assign swap_due = symbol_start && (epoch_remaining != 12'd0) && after_active
                   && (after_next == COUNT_BITS'(SWAP_SYMBOLS - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_request <= 1'b0;
        end else begin
            swap_request <= swap_due;
        end
    end

    // Round registers. Each lane has its own copy of the signs and of the
    // restart flag, so that none of them fans out across the lanes.
    assign sign_take = sign_pop && !sign_entry[0][0];
    assign sign_same = (sign_entry[0][2] == sign_entry[0][1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_active <= 1'b0;
            for (int l = 0; l < MACS; l++) begin
                acc_restart[l]  <= 1'b0;
                signs_agree[l]  <= 1'b0;
                signs_differ[l] <= 1'b0;
                grad_neg_i[l]   <= 1'b0;
                grad_neg_q[l]   <= 1'b0;
            end
        end else if (step == LAST_STEP) begin
            update_active <= symbol_start && update_round;
            for (int l = 0; l < MACS; l++) begin
                acc_restart[l]  <= symbol_start && update_round;
                signs_agree[l]  <= sign_take && sign_same;
                signs_differ[l] <= sign_take && !sign_same;
                grad_neg_i[l]   <= sign_take && sign_entry[0][2];
                grad_neg_q[l]   <= sign_take && sign_entry[0][1];
            end
        end
    end

    // The writer starts as the first word leaves the write register.
    assign update_start = update_write && (step == FIRST_WRITE_STEP);

    // Gradient terms. The I part sI xI + sQ xQ and the Q part sQ xI - sI xQ
    // are each the sum or the difference of the samples, negated when the
    // sign of the error part is negative.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int l = 0; l < MACS; l++) begin
                grad_sum[l]  <= '0;
                grad_diff[l] <= '0;
            end
        end else begin
            for (int l = 0; l < MACS; l++) begin
                grad_sum[l]  <= {grad_next[20*l + 19], grad_next[20*l + 10 +: 10]}
                              + {grad_next[20*l + 9], grad_next[20*l +: 10]};
                grad_diff[l] <= {grad_next[20*l + 19], grad_next[20*l + 10 +: 10]}
                              - {grad_next[20*l + 9], grad_next[20*l +: 10]};
            end
        end
    end

    // Each negation is an inverted word plus a carry into the accumulator's
    // adder.
    always_comb begin
        for (int l = 0; l < MACS; l++) begin
            term_i[l]     = (grad_sum[l] & {11{signs_agree[l]}}) | (grad_diff[l] & {11{signs_differ[l]}});
            term_q[l]     = (grad_diff[l] & {11{signs_agree[l]}}) | (grad_sum[l] & {11{signs_differ[l]}});
            acc_next_i[l] = (acc_now_i[l] & {24{!acc_restart[l]}})
                          + ({{13{term_i[l][10]}}, term_i[l]} ^ {24{grad_neg_i[l]}})
                          + 24'(grad_neg_i[l]);
            acc_next_q[l] = (acc_now_q[l] & {24{!acc_restart[l]}})
                          + ({{13{term_q[l][10]}}, term_q[l]} ^ {24{grad_neg_q[l]}})
                          + 24'(grad_neg_q[l]);
        end
    end

    // One-hot bank of the current step. The step count wraps at a multiple
    // of three, so the bank turns by one in every cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_select <= ACC_BANKS'(1);
        end else begin
            acc_select <= {acc_select[ACC_BANKS-2:0], acc_select[ACC_BANKS-1]};
        end
    end

    // Gradient accumulators. Rounds are whole, so each of three banks holds
    // the accumulators of every third step, and turns only in those steps.
    // The front entry of the bank of a step is that step's accumulator.
    for (genvar k = 0; k < ACC_BANKS; k++) begin : g_acc
        logic               bank_clk;
        logic signed [23:0] entry_i [MACS][BANK_DEPTH];
        logic signed [23:0] entry_q [MACS][BANK_DEPTH];

        clock_gate u_gate (
            .clk       (clk),
            .enable    ((round_active && acc_select[k]) || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (bank_clk)
        );

        always_ff @(posedge bank_clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int l = 0; l < MACS; l++) begin
                    for (int e = 0; e < BANK_DEPTH; e++) begin
                        entry_i[l][e] <= '0;
                        entry_q[l][e] <= '0;
                    end
                end
            end else begin
                for (int l = 0; l < MACS; l++) begin
                    for (int e = 0; e < BANK_DEPTH - 1; e++) begin
                        entry_i[l][e] <= entry_i[l][e+1];
                        entry_q[l][e] <= entry_q[l][e+1];
                    end
                    entry_i[l][BANK_DEPTH-1] <= acc_next_i[l];
                    entry_q[l][BANK_DEPTH-1] <= acc_next_q[l];
                end
            end
        end

        for (genvar l = 0; l < MACS; l++) begin : g_lane
            assign acc_front_i[l][k] = entry_i[l][0];
            assign acc_front_q[l][k] = entry_q[l][0];
        end
    end

    // Accumulator of the current step
    always_comb begin
        for (int l = 0; l < MACS; l++) begin
            acc_now_i[l] = '0;
            acc_now_q[l] = '0;
            for (int k = 0; k < ACC_BANKS; k++) begin
                acc_now_i[l] = acc_now_i[l] | (acc_front_i[l][k] & {24{acc_select[k]}});
                acc_now_q[l] = acc_now_q[l] | (acc_front_q[l][k] & {24{acc_select[k]}});
            end
        end
    end

    // Tap update
    function automatic logic signed [13:0] scaled_sum(input logic signed [23:0] sum,
                                                      input logic [4:0]         shift);
        logic signed [24:0] scaled;
        scaled = $signed({sum, 1'b0}) >>> shift;
        if (scaled > 25'sd8191) begin
            return 14'sd8191;
        end
        if (scaled < -25'sd8192) begin
            return -14'sd8192;
        end
        return scaled[13:0];
    endfunction

    // The scaled sum holds a_i >>> (mu - 1), or 2 a_i for mu = 0, so adding
    // one and halving gives the rounded delta. Clamping it to 14 bits first
    // leaves every saturated tap unchanged.
    function automatic logic [11:0] saturated_tap(input logic signed [11:0] tap,
                                                  input logic signed [13:0] scaled);
        logic signed [13:0] delta;
        logic signed [14:0] sum;
        delta = 14'((15'(scaled) + 15'sd1) >>> 1);
        sum   = 15'(tap) + 15'(delta);
        if (sum > 15'sd2047) begin
            return 12'h7ff;
        end
        if (sum < -15'sd2048) begin
            return 12'h800;
        end
        return sum[11:0];
    endfunction

    clock_gate u_update_gate (
        .clk       (clk),
        .enable    (update_active || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (update_clk)
    );

    always_ff @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int l = 0; l < MACS; l++) begin
                scaled_i[l] <= '0;
                scaled_q[l] <= '0;
                tap_old[l] <= '0;
            end
        end else begin
            for (int l = 0; l < MACS; l++) begin
                scaled_i[l] <= scaled_sum(acc_now_i[l], mu_update);
                scaled_q[l] <= scaled_sum(acc_now_q[l], mu_update);
                tap_old[l] <= tap_stream[24*l +: 24];
            end
        end
    end

    // Write register, one cycle behind the scaled sums
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_write <= 1'b0;
        end else begin
            update_write <= update_active;
        end
    end

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (update_write || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_taps <= '0;
        end else begin
            for (int l = 0; l < MACS; l++) begin
                update_taps[24*l + 12 +: 12] <= saturated_tap(tap_old[l][23:12], scaled_i[l]);
                update_taps[24*l +: 12]      <= saturated_tap(tap_old[l][11:0], scaled_q[l]);
            end
        end
    end

endmodule
