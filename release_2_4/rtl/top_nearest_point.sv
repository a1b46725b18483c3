// ============================================================================
// top_nearest_point.sv : nearest constellation level of one component
// ============================================================================

module top_nearest_point (
    // The decision depends on bits 15:8 alone
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] value,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [2:0]  qam,
    output logic [15:0] point
);

    logic [4:0]  index;
    logic [12:0] level;

    // Index bits of the value clamped to -4096 .. 4095
    always_comb begin
        if (value[15] && (value[14:12] != 3'b111)) begin
            index = 5'b10000;
        end else if (!value[15] && (value[14:12] != 3'b000)) begin
            index = 5'b01111;
        end else begin
            index = value[12:8];
        end
    end

    // Keep the top q index bits and put the half step below them
    always_comb begin
        case (qam)
            3'd1:    level = {index[4],   12'h800};
            3'd2:    level = {index[4:3], 11'h400};
            3'd3:    level = {index[4:2], 10'h200};
            3'd4:    level = {index[4:1], 9'h100};
            default: level = {index,      8'h80};
        endcase
    end

    assign point = {{3{level[12]}}, level};

endmodule
