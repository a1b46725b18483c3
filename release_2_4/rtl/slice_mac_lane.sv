// ============================================================================
// slice_mac_lane.sv : one complex multiply lane of the filter
// ============================================================================

module slice_mac_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [23:0]        tap,
    input  logic [19:0]        sample,
    output logic signed [21:0] product_re,
    output logic signed [22:0] product_im
);

    logic signed [11:0] tap_i;
    logic signed [11:0] tap_q;
    logic signed [9:0]  sample_i;
    logic signed [9:0]  sample_q;

    logic signed [21:0] product_ii;
    logic signed [21:0] product_qq;
    logic signed [21:0] product_iq;
    logic signed [21:0] product_qi;

    assign tap_i    = tap[23:12];
    assign tap_q    = tap[11:0];
    assign sample_i = sample[19:10];
    assign sample_q = sample[9:0];

    // Real products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_ii <= '0;
            product_qq <= '0;
            product_iq <= '0;
            product_qi <= '0;
        end else begin
            product_ii <= tap_i * sample_i;
            product_qq <= tap_q * sample_q;
            product_iq <= tap_i * sample_q;
            product_qi <= tap_q * sample_i;
        end
    end

    // Complex product
    // The imaginary sum reaches 2^21 when both tap parts are -2048 and both
    // sample parts -512, so it is one bit wider than the real difference.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_re <= '0;
            product_im <= '0;
        end else begin
            product_re <= product_ii - product_qq;
            product_im <= 23'(product_iq) + 23'(product_qi);
        end
    end

endmodule
