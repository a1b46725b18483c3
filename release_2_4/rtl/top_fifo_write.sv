// ============================================================================
// top_fifo_write.sv : deskew FIFO write side and overrun flag
// ============================================================================

module top_fifo_write #(
    parameter int DEPTH = 512
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        smp_valid,
    input  logic [19:0] smp_data,

    input  logic [11:0] read_pointer,
    input  logic        clear_flags,

    output logic        write_enable,
    output logic [8:0]  write_addr,
    output logic [31:0] write_data,
    output logic [11:0] write_count,
    output logic        overrun
);

    logic        sample_clk;
    logic [19:0] sample;
    logic [11:0] fill;
    logic        full;

    // Write register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= smp_valid;
        end
    end

    clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (smp_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr  <= '0;
            sample      <= '0;
            write_count <= '0;
        end else begin
            write_addr  <= write_count[8:0];
            sample      <= smp_data;
            write_count <= write_count + 12'd1;
        end
    end

    assign write_data = {12'd0, sample};

    // Overrun. The word lands one edge after this check, and a word read
    // at edge t must stay unwritten at t + 1 and t + 2. With the pair
    // spacing of the feeder, a fill of DEPTH - 1 is the first at which the
    // word replaced can still be unread or in flight.
    assign fill = write_count - read_pointer;
    assign full = ($signed(fill) >= $signed(12'(DEPTH - 1)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun <= 1'b0;
        end else if (smp_valid && full) begin
            overrun <= 1'b1;
        end else if (clear_flags) begin
            overrun <= 1'b0;
        end
    end

endmodule
