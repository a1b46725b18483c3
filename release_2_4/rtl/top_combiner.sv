// ============================================================================
// top_combiner.sv : crossfade combiner of one carrier
// ============================================================================

module top_combiner (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [1:0]       eq_valid,
    input  logic [1:0][31:0] eq_data,

    input  logic             next_active,
    input  logic [6:0]       next_k,
    input  logic [1:0]       next_high,
    input  logic [2:0]       next_qam,

    output logic             arrive,
    output logic [1:0][31:0] filter_out,
    output logic [1:0]       symbol_hold,
    output logic [2:0]       symbol_qam,
    output logic             sum_valid,
    output logic [31:0]      sum_data
);

    logic [1:0]  input_valid;
    logic [6:0]  next_weight_main;
    logic [6:0]  weight_main;
    logic [6:0]  weight_diversity;
    logic [1:0]  sampled_high;
    logic [2:0]  sampled_qam;

    logic [3:0][15:0]      operand;
    logic [3:0][6:0]       weight;
    logic [3:0][6:0][22:0] row;
    logic [3:0][45:0]      reduce_low;
    logic [3:0][45:0]      reduce_high;
    logic [3:0][45:0]      reduce_both;
    logic [3:0][45:0]      reduce_last;

    logic                  product_clk;
    logic                  total_clk;
    logic                  sum_clk;
    logic                  product_valid;
    logic [3:0][22:0]      product_sum;
    logic [3:0][22:0]      product_carry;

    logic [1:0][45:0]      total_rows;
    logic [1:0][12:0]      total_low_next;
    logic                  total_valid;
    logic [1:0][11:0]      total_low;
    logic [1:0]            total_low_carry;
    logic [1:0][10:0]      total_high_sum;
    logic [1:0][10:0]      total_high_carry;

    logic [1:0][10:0]      total_high;
    logic [1:0][16:0]      blend;

    // Carry-save adder: {carry, sum} of three rows
    function automatic logic [45:0] carry_save(input logic [22:0] a, input logic [22:0] b,
                                               input logic [22:0] c);
        return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
    endfunction

    function automatic logic [15:0] sat16(input logic [16:0] value);
        if (value[16] && !value[15]) begin
            return 16'h8000;
        end else if (!value[16] && value[15]) begin
            return 16'h7fff;
        end else begin
            return value[15:0];
        end
    endfunction

    // The north slices' outputs arrive late in the cycle, so the input
    // register takes eq_valid and eq_data in every cycle with nothing in
    // front of it. A slice holds eq_data from one output to the next.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= '0;
            filter_out  <= '0;
        end else begin
            input_valid <= eq_valid;
            filter_out  <= eq_data;
        end
    end

    assign arrive = (input_valid == 2'b11);

    // The switch controller moves on to the next symbol with arrive, a
    // cycle after the outputs. Its state for this symbol is taken in the
    // output cycle, so the weights stand beside the input register.
    assign next_weight_main = next_active ? next_k : 7'd64 - next_k;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_main      <= '0;
            weight_diversity <= '0;
            sampled_high     <= '0;
            sampled_qam      <= '0;
        end else begin
            weight_main      <= next_weight_main;
            weight_diversity <= 7'd64 - next_weight_main;
            sampled_high     <= next_high;
            sampled_qam      <= next_qam;
        end
    end

    // Symbol state for the slicer and the monitors, on the product gate.
    // A branch is held while the other branch has weight in the blend and
    // its figure was above FADE_THR.
    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_hold <= '0;
            symbol_qam  <= '0;
        end else if (arrive) begin
            symbol_hold <= {sampled_high[0] && (weight_main != '0), sampled_high[1] && (weight_diversity != '0)};
            symbol_qam  <= sampled_qam;
        end
    end

    // The blend A + k (S - A) / 64 is formed as ((64 - k) A + k S) / 64 with
    // the weights sorted by branch. This keeps the role select and the
    // subtraction out of the product stage.
    assign operand = {filter_out[1][15:0], filter_out[1][31:16], filter_out[0][15:0], filter_out[0][31:16]};
    assign weight   = {weight_diversity, weight_diversity, weight_main, weight_main};

    // Products in carry-save form. A 16 x 7 multiply with its carry chain
    // and the sum do not fit in two cycles as plain adders, so the carry
    // chains are left to the later stages.
    for (genvar i = 0; i < 4; i++) begin : g_product
        for (genvar j = 0; j < 7; j++) begin : g_row
            assign row[i][j] = weight[i][j] ? 23'($signed(operand[i])) << j : 23'd0;
        end

        assign reduce_low[i]  = carry_save(row[i][0], row[i][1], row[i][2]);
        assign reduce_high[i] = carry_save(row[i][3], row[i][4], row[i][5]);
        assign reduce_both[i] = carry_save(reduce_low[i][22:0], reduce_low[i][45:23], reduce_high[i][22:0]);
        assign reduce_last[i] = carry_save(reduce_both[i][22:0], reduce_both[i][45:23], reduce_high[i][45:23]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= arrive;
        end
    end

    // The sum takes the products only with a symbol, so they load only then
    clock_gate u_product_gate (
        .clk       (clk),
        .enable    (arrive || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_sum   <= '0;
            product_carry <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                {product_carry[i], product_sum[i]} <= carry_save(reduce_last[i][22:0], reduce_last[i][45:23],
                                                                 row[i][6]);
            end
        end
    end

    // Sum with the rounding half, I in entry 0 and Q in entry 1. The carry
    // chain runs over the low 12 bits here and over the rest in the next
    // stage.
    for (genvar c = 0; c < 2; c++) begin : g_total
        logic [45:0] first;
        logic [45:0] second;

        assign first         = carry_save(product_sum[c], product_carry[c], product_sum[c+2]);
        assign second        = carry_save(first[22:0], first[45:23], product_carry[c+2]);
        assign total_rows[c] = carry_save(second[22:0], second[45:23], 23'd32);

        assign total_low_next[c] = {1'b0, total_rows[c][11:0]} + {1'b0, total_rows[c][34:23]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_valid <= 1'b0;
        end else begin
            total_valid <= product_valid;
        end
    end

    clock_gate u_total_gate (
        .clk       (clk),
        .enable    (product_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (total_clk)
    );

    always_ff @(posedge total_clk or negedge rst_n) begin
        if (!rst_n) begin
            total_low        <= '0;
            total_low_carry  <= '0;
            total_high_sum   <= '0;
            total_high_carry <= '0;
        end else if (product_valid) begin
            for (int c = 0; c < 2; c++) begin
                total_low[c]        <= total_low_next[c][11:0];
                total_low_carry[c]  <= total_low_next[c][12];
                total_high_sum[c]   <= total_rows[c][22:12];
                total_high_carry[c] <= total_rows[c][45:35];
            end
        end
    end

    // Upper carry chain, shift and saturation to the soft symbol
    for (genvar c = 0; c < 2; c++) begin : g_blend
        assign total_high[c] = total_high_sum[c] + total_high_carry[c] + 11'(total_low_carry[c]);
        assign blend[c]      = {total_high[c], total_low[c][11:6]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= total_valid;
        end
    end

    clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (total_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_data <= '0;
        end else if (total_valid) begin
            sum_data <= {sat16(blend[0]), sat16(blend[1])};
        end
    end

endmodule
