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

    logic [1:0]  read_delay;
    logic        read_load;
    logic        later_clk;
    logic        earlier_clk;
    logic [19:0] later;
    logic [19:0] earlier;

    // The macro's output settles only in the second cycle after a read, and
    // the port never reads in two consecutive cycles. The read register
    // therefore loads at the second edge after each read edge and at no
    // other edge, so the multicycle exception on this path holds.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay <= '0;
        end else begin
            read_delay <= {read_delay[0], read_enable};
        end
    end

    assign read_load = read_delay[1];

    // Read register, straight off the macro
    clock_gate u_later_gate (
        .clk       (clk),
        .enable    (read_load || !rst_n),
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
