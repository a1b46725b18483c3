// ============================================================================
// eq_slice.sv : equalizer slice, one per receive branch
// ============================================================================

module eq_slice #(
    parameter int MACS         = 3,
    parameter int LOOP_LATENCY = 6,
    parameter int SWAP_SYMBOLS = 9
) (
    input  logic        core_clk,
    input  logic        ring_clk,
    input  logic        core_rst_n,
    input  logic        ring_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [4:0]  scan_in,
    output logic [4:0]  scan_out,

    // samples in
    input  logic        smp_valid,
    input  logic [39:0] smp_data,

    // filter output
    output logic        eq_valid,
    output logic [31:0] eq_data,

    // decision in
    input  logic        dec_valid,
    input  logic        dec_hold,
    input  logic [31:0] dec_data,

    // register ring
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    // feedthroughs for the slice above
    input  logic [40:0] ft_smp_in,
    output logic [40:0] ft_smp_out,
    input  logic [33:0] ft_dec_in,
    output logic [33:0] ft_dec_out,
    input  logic [32:0] ft_eq_in,
    output logic [32:0] ft_eq_out,
    input  logic [8:0]  ft_ring_up_in,
    output logic [8:0]  ft_ring_up_out,
    input  logic [8:0]  ft_ring_dn_in,
    output logic [8:0]  ft_ring_dn_out,
    input  logic [3:0]  ft_ctl_in,
    output logic [3:0]  ft_ctl_out,
    input  logic [4:0]  ft_scan_up_in,
    output logic [4:0]  ft_scan_up_out,
    input  logic [4:0]  ft_scan_dn_in,
    output logic [4:0]  ft_scan_dn_out
);

endmodule
