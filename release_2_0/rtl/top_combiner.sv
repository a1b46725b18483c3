// ============================================================================
// top_combiner.sv : crossfade combiner of one carrier
// ============================================================================

module top_combiner (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [1:0]       eq_valid,
    input  logic [1:0][31:0] eq_data,

    input  logic             next_active,
    input  logic [6:0]       next_k,
    input  logic             next_fade,
    input  logic [2:0]       next_qam,

    output logic             arrive,
    output logic [1:0][31:0] filter_out,
    output logic             symbol_active,
    output logic             symbol_fade,
    output logic [2:0]       symbol_qam,
    output logic             sum_valid,
    output logic [31:0]      sum_data
);

    logic [1:0]  input_valid;
    logic [6:0]  next_weight_main;
    logic [6:0]  weight_main;
    logic [6:0]  weight_diversity;
    logic        sampled_active;
    logic        sampled_fade;
    logic [2:0]  sampled_qam;

    logic        product_valid;
    logic [22:0] product_main_i;
    logic [22:0] product_main_q;
    logic [22:0] product_diversity_i;
    logic [22:0] product_diversity_q;

    logic [16:0] blend_i;
    logic [16:0] blend_q;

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
            sampled_active   <= 1'b0;
            sampled_fade     <= 1'b0;
            sampled_qam      <= '0;
        end else begin
            weight_main      <= next_weight_main;
            weight_diversity <= 7'd64 - next_weight_main;
            sampled_active   <= next_active;
            sampled_fade     <= next_fade;
            sampled_qam      <= next_qam;
        end
    end

    // Symbol state for the slicer and the monitors
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_active <= 1'b0;
            symbol_fade   <= 1'b0;
            symbol_qam    <= '0;
        end else if (arrive) begin
            symbol_active <= sampled_active;
            symbol_fade   <= sampled_fade;
            symbol_qam    <= sampled_qam;
        end
    end

    // The blend A + k (S - A) / 64 is formed as ((64 - k) A + k S) / 64 with
    // the weights sorted by branch. This keeps the role select and the
    // subtraction out of the product stage.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid       <= 1'b0;
            product_main_i      <= '0;
            product_main_q      <= '0;
            product_diversity_i <= '0;
            product_diversity_q <= '0;
        end else begin
            product_valid       <= arrive;
            product_main_i      <= 23'($signed(filter_out[0][31:16]) * $signed({1'b0, weight_main}));
            product_main_q      <= 23'($signed(filter_out[0][15:0])  * $signed({1'b0, weight_main}));
            product_diversity_i <= 23'($signed(filter_out[1][31:16]) * $signed({1'b0, weight_diversity}));
            product_diversity_q <= 23'($signed(filter_out[1][15:0])  * $signed({1'b0, weight_diversity}));
        end
    end

    // Rounded sum. The weights follow the switch controller in every cycle,
    // so the products between symbols are not held and the sum loads only
    // with a symbol.
    assign blend_i = 17'(($signed(product_main_i) + $signed(product_diversity_i) + 23'sd32) >>> 6);
    assign blend_q = 17'(($signed(product_main_q) + $signed(product_diversity_q) + 23'sd32) >>> 6);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_data  <= '0;
        end else begin
            sum_valid <= product_valid;
            if (product_valid) begin
                sum_data <= {sat16(blend_i), sat16(blend_q)};
            end
        end
    end

endmodule
