// ============================================================================
// top_fifo_read.sv : deskew FIFO read register and sample pair
// ============================================================================

module top_fifo_read (
    input  logic        clk,
    input  logic        rst_n,

    // Bits 31:20 are written as zero and never used
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        shift,

    output logic [39:0] smp_data
);

    logic [19:0] later;
    logic [19:0] earlier;

    // Read register, straight off the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            later <= '0;
        end else begin
            later <= read_data[19:0];
        end
    end

    // Earlier sample of the pair
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            earlier <= '0;
        end else if (shift) begin
            earlier <= later;
        end
    end

    assign smp_data = {earlier, later};

endmodule
