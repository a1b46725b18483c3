// ============================================================================
// top_slicer.sv : decision register and decision bus of one carrier
// ============================================================================

module top_slicer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sum_valid,
    input  logic [31:0] sum_data,
    input  logic [2:0]  symbol_qam,
    input  logic [1:0]  symbol_hold,

    output logic        dec_valid,
    output logic [1:0]  dec_hold,
    output logic [31:0] dec_data
);

    logic        decision_clk;
    logic [15:0] point_i;
    logic [15:0] point_q;

    top_nearest_point u_point_i (
        .value (sum_data[31:16]),
        .qam   (symbol_qam),
        .point (point_i)
    );

    top_nearest_point u_point_q (
        .value (sum_data[15:0]),
        .qam   (symbol_qam),
        .point (point_q)
    );

    // Decision register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
        end else begin
            dec_valid <= sum_valid;
        end
    end

    clock_gate u_decision_gate (
        .clk       (clk),
        .enable    (sum_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (decision_clk)
    );

    always_ff @(posedge decision_clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_hold <= '0;
            dec_data <= '0;
        end else begin
            dec_data <= {point_i, point_q};
            dec_hold <= symbol_hold;
        end
    end

endmodule
