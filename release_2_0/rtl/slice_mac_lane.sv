// ============================================================================
// slice_mac_lane.sv : one complex multiply lane of the filter
// ============================================================================

module slice_mac_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [23:0]        tap,
    input  logic [19:0]        sample,
    output logic signed [21:0] product_re,
    output logic signed [21:0] product_im
);

    localparam int LOW_BITS = 5;

    logic signed [11:0] tap_i;
    logic signed [11:0] tap_q;
    logic signed [4:0]  sample_i_high;
    logic signed [5:0]  sample_i_low;
    logic signed [4:0]  sample_q_high;
    logic signed [5:0]  sample_q_low;

    logic signed [16:0] partial_ii_high;
    logic signed [16:0] partial_ii_low;
    logic signed [16:0] partial_qq_high;
    logic signed [16:0] partial_qq_low;
    logic signed [16:0] partial_iq_high;
    logic signed [16:0] partial_iq_low;
    logic signed [16:0] partial_qi_high;
    logic signed [16:0] partial_qi_low;

    // Sample halves
    // The low half is unsigned, so it is widened by a zero sign bit.
    assign tap_i         = tap[23:12];
    assign tap_q         = tap[11:0];
    assign sample_i_high = sample[19:15];
    assign sample_i_low  = {1'b0, sample[14:10]};
    assign sample_q_high = sample[9:5];
    assign sample_q_low  = {1'b0, sample[4:0]};

    // Partial products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_ii_high <= '0;
            partial_ii_low  <= '0;
            partial_qq_high <= '0;
            partial_qq_low  <= '0;
            partial_iq_high <= '0;
            partial_iq_low  <= '0;
            partial_qi_high <= '0;
            partial_qi_low  <= '0;
        end else begin
            partial_ii_high <= tap_i * sample_i_high;
            partial_ii_low  <= tap_i * sample_i_low;
            partial_qq_high <= tap_q * sample_q_high;
            partial_qq_low  <= tap_q * sample_q_low;
            partial_iq_high <= tap_i * sample_q_high;
            partial_iq_low  <= tap_i * sample_q_low;
            partial_qi_high <= tap_q * sample_i_high;
            partial_qi_low  <= tap_q * sample_i_low;
        end
    end

    // Complex product
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_re <= '0;
            product_im <= '0;
        end else begin
            product_re <= (22'(partial_ii_high) <<< LOW_BITS) + 22'(partial_ii_low)
                        - (22'(partial_qq_high) <<< LOW_BITS) - 22'(partial_qq_low);
            product_im <= (22'(partial_iq_high) <<< LOW_BITS) + 22'(partial_iq_low)
                        + (22'(partial_qi_high) <<< LOW_BITS) + 22'(partial_qi_low);
        end
    end

endmodule
