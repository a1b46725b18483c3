// ============================================================================
// cell_models.sv : formal models of the gate cell and tap SRAM
// ============================================================================

// ----------------------------------------------------------------------------
// Clock gate cell
// ----------------------------------------------------------------------------

// As the kit's own model: a latch open while the clock is low, ANDed with
// the clock.
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE || SCE;
        end
    end

    assign GCLK = CLK && enable_latched;

endmodule

// ----------------------------------------------------------------------------
// Tap SRAM
// ----------------------------------------------------------------------------

// The first SRAM_WORDS words are stored. A read of any other word, and the
// output before the first read, take a free value, so the model holds every
// behaviour of the macro. The output changes only at a read, as in the
// macro, which leaves it unchanged at a write with A_REN low.
`ifndef SRAM_WORDS
`define SRAM_WORDS 0
`endif

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [5:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [5:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    localparam int WORDS = `SRAM_WORDS;

    logic [63:0] free_word;
    logic [63:0] read_word;
    logic [63:0] read_data;

    if (WORDS > 0) begin : g_stored
        logic [WORDS*64-1:0] stored;

        always_ff @(posedge A_CLK) begin
            for (int w = 0; w < WORDS; w++) begin
                if (A_MEN && A_WEN && A_ADDR == 6'(w)) begin
                    stored[w*64 +: 64] <= (stored[w*64 +: 64] & ~A_BM) | (A_DIN & A_BM);
                end
            end
        end

        always_comb begin
            read_word = free_word;
            for (int w = 0; w < WORDS; w++) begin
                if (A_ADDR == 6'(w)) begin
                    read_word = stored[w*64 +: 64];
                end
            end
        end
    end else begin : g_cut
        assign read_word = free_word;
    end

    // A write with A_REN high returns the written word in the macro, which
    // the free value covers.
    always_ff @(posedge A_CLK) begin
        if (A_MEN && A_REN) begin
            read_data <= A_WEN ? free_word : read_word;
        end
    end

    assign A_DOUT = read_data;

    logic unused_pins;
    assign unused_pins = ^{A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
                           A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};

endmodule
