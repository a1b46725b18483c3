// ============================================================================
// diveq_top.sv : diversity equalizer and hitless switch, top level
// ============================================================================

module diveq_top (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    // west sample inputs
    input  logic [19:0] smp0_data,
    input  logic        smp0_valid,
    input  logic [19:0] smp1_data,
    input  logic        smp1_valid,
    input  logic [19:0] smp2_data,
    input  logic        smp2_valid,
    input  logic [19:0] smp3_data,
    input  logic        smp3_valid,

    // east soft symbols
    output logic [31:0] sym0_data,
    output logic        sym0_valid,
    output logic [31:0] sym1_data,
    output logic        sym1_valid,

    // register ring
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    // scan
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [4:0]  scan_in,
    output logic [4:0]  scan_out
);

endmodule
