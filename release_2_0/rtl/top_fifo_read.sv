// ============================================================================
// top_fifo_read.sv : deskew FIFO read register and sample pair
// ============================================================================

module top_fifo_read (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Bits 31:20 are written as zero and never used
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        read_enable,
    input  logic        shift,

    output logic [39:0] smp_data
);

    logic        accessed;
    logic        later_clk;
    logic        earlier_clk;
    logic [19:0] later;
    logic [19:0] earlier;

    // The macro's read data changes only in a read, so the read register
    // loads only in the cycle after one, and in the first cycle after reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accessed <= 1'b1;
        end else begin
            accessed <= read_enable;
        end
    end

    // Read register, straight off the macro
    clock_gate u_later_gate (
        .clk       (clk),
        .enable    (accessed || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (later_clk)
    );

    always_ff @(posedge later_clk or negedge rst_n) begin
        if (!rst_n) begin
            later <= '0;
        end else begin
            later <= read_data[19:0];
        end
    end

    // Earlier sample of the pair
    clock_gate u_earlier_gate (
        .clk       (clk),
        .enable    (shift || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (earlier_clk)
    );

    always_ff @(posedge earlier_clk or negedge rst_n) begin
        if (!rst_n) begin
            earlier <= '0;
        end else begin
            earlier <= later;
        end
    end

    assign smp_data = {earlier, later};

endmodule
