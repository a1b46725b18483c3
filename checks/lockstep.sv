// ============================================================================
// lockstep.sv : release 1.2 outputs against a release 1.1 shadow
// ============================================================================

package lockstep_pkg;

    localparam int SHOWN = 20;

    int unsigned     mismatches;
    int unsigned     by_port [string];
    longint unsigned compared [string];
    longint unsigned skipped [string];
    string           checkers [$];

    function automatic void enroll(string scope);
        checkers.push_back(scope);
        compared[{scope, " core_clk"}] = 0;
        compared[{scope, " ring_clk"}] = 0;
        skipped[{scope, " core_clk"}]  = 0;
        skipped[{scope, " ring_clk"}]  = 0;
    endfunction

    function automatic void mismatch(string scope, string clock, string port, string stamp,
                                     string new_value, string old_value);
        if (mismatches < SHOWN) begin
            $display("LOCKSTEP MISMATCH at %s ns, %s edge: %s.%s is %s in release 1.2, %s in release 1.1",
                     stamp, clock, scope, port, new_value, old_value);
        end
        mismatches++;
        if (by_port.exists({scope, ".", port})) begin
            by_port[{scope, ".", port}]++;
        end else begin
            by_port[{scope, ".", port}] = 1;
        end
    endfunction

endpackage

// Each output is taken with $sampled, which is its value just before the
// clock edge, once the previous cycle has settled. Inputs that the bench
// changes on a falling edge, and registers behind clock gates, which change
// a few delta cycles after the edge, therefore never race the comparison.
`define LOCKSTEP_PORT(name, shadow) \
    if ($sampled(name) !== $sampled(shadow)) begin \
        lockstep_pkg::mismatch(scope, clock, `"name`", $sformatf("%0.3f", $realtime), \
                               $sformatf("'h%h", $sampled(name)), $sformatf("'h%h", $sampled(shadow))); \
    end

// ============================================================================
// Top level
// ============================================================================

module lockstep_top (
    input logic        core_clk,
    input logic        core_rst_n,
    input logic        ring_clk,
    input logic        ring_rst_n,
    input logic [19:0] smp0_data,
    input logic        smp0_valid,
    input logic [19:0] smp1_data,
    input logic        smp1_valid,
    input logic [19:0] smp2_data,
    input logic        smp2_valid,
    input logic [19:0] smp3_data,
    input logic        smp3_valid,
    input logic [31:0] sym0_data,
    input logic        sym0_valid,
    input logic [31:0] sym1_data,
    input logic        sym1_valid,
    input logic [7:0]  ring_in_data,
    input logic        ring_in_valid,
    input logic [7:0]  ring_out_data,
    input logic        ring_out_valid,
    input logic        scan_en,
    input logic        test_mode,
    input logic [4:0]  scan_in,
    input logic [4:0]  scan_out
);

    // The top and its four slices
    localparam int CHECKERS = 5;

    string scope;

    logic [31:0] old_sym0_data;
    logic        old_sym0_valid;
    logic [31:0] old_sym1_data;
    logic        old_sym1_valid;
    logic [7:0]  old_ring_out_data;
    logic        old_ring_out_valid;
    logic [4:0]  old_scan_out;

    r11_diveq_top u_release_1_1 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .smp0_data      (smp0_data),
        .smp0_valid     (smp0_valid),
        .smp1_data      (smp1_data),
        .smp1_valid     (smp1_valid),
        .smp2_data      (smp2_data),
        .smp2_valid     (smp2_valid),
        .smp3_data      (smp3_data),
        .smp3_valid     (smp3_valid),
        .sym0_data      (old_sym0_data),
        .sym0_valid     (old_sym0_valid),
        .sym1_data      (old_sym1_data),
        .sym1_valid     (old_sym1_valid),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (old_ring_out_data),
        .ring_out_valid (old_ring_out_valid),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (old_scan_out)
    );

    initial begin
        scope = $sformatf("%m");
        scope = scope.substr(0, scope.len() - 12);
        lockstep_pkg::enroll(scope);
    end

    // ------------------------------------------------------------------------
    // Comparison at both clocks
    // ------------------------------------------------------------------------

    task automatic compare(string clock);
        if ($sampled(scan_en) !== 1'b0 || $sampled(test_mode) !== 1'b0) begin
            lockstep_pkg::skipped[{scope, " ", clock}]++;
            return;
        end
        lockstep_pkg::compared[{scope, " ", clock}]++;
        `LOCKSTEP_PORT(sym0_data, old_sym0_data)
        `LOCKSTEP_PORT(sym0_valid, old_sym0_valid)
        `LOCKSTEP_PORT(sym1_data, old_sym1_data)
        `LOCKSTEP_PORT(sym1_valid, old_sym1_valid)
        `LOCKSTEP_PORT(ring_out_data, old_ring_out_data)
        `LOCKSTEP_PORT(ring_out_valid, old_ring_out_valid)
        `LOCKSTEP_PORT(scan_out, old_scan_out)
    endtask

    always @(posedge core_clk) compare("core_clk");
    always @(posedge ring_clk) compare("ring_clk");

    // ------------------------------------------------------------------------
    // Summary of every checker
    // ------------------------------------------------------------------------

    final begin
        bit passed;
        string key;

        passed = lockstep_pkg::mismatches == 0 && lockstep_pkg::checkers.size() == CHECKERS;
        foreach (lockstep_pkg::checkers[i]) begin
            foreach (lockstep_pkg::compared[key]) begin
                if (key.substr(0, lockstep_pkg::checkers[i].len()) == {lockstep_pkg::checkers[i], " "}) begin
                    $display("LOCKSTEP %s: %0d edges compared, %0d outside functional mode", key,
                             lockstep_pkg::compared[key], lockstep_pkg::skipped[key]);
                    if (lockstep_pkg::compared[key] == 0) begin
                        passed = 1'b0;
                    end
                end
            end
        end
        foreach (lockstep_pkg::by_port[key]) begin
            $display("LOCKSTEP %s: %0d mismatches", key, lockstep_pkg::by_port[key]);
        end
        $display("LOCKSTEP %0d checkers, %0d mismatches", lockstep_pkg::checkers.size(), lockstep_pkg::mismatches);
        if (passed) begin
            $display("LOCKSTEP PASS");
        end else begin
            $display("LOCKSTEP FAIL");
        end
    end

endmodule

// ============================================================================
// Slice
// ============================================================================

module lockstep_slice #(
    parameter int MACS         = 3,
    parameter int LOOP_LATENCY = 6,
    parameter int SWAP_SYMBOLS = 9
) (
    input logic        core_clk,
    input logic        ring_clk,
    input logic        core_rst_n,
    input logic        ring_rst_n,
    input logic        scan_en,
    input logic        test_mode,
    input logic [4:0]  scan_in,
    input logic [4:0]  scan_out,
    input logic        smp_valid,
    input logic [39:0] smp_data,
    input logic        eq_valid,
    input logic [31:0] eq_data,
    input logic        dec_valid,
    input logic        dec_hold,
    input logic [31:0] dec_data,
    input logic        ring_in_valid,
    input logic [7:0]  ring_in_data,
    input logic        ring_out_valid,
    input logic [7:0]  ring_out_data,
    input logic [40:0] ft_smp_in,
    input logic [40:0] ft_smp_out,
    input logic [33:0] ft_dec_in,
    input logic [33:0] ft_dec_out,
    input logic [32:0] ft_eq_in,
    input logic [32:0] ft_eq_out,
    input logic [8:0]  ft_ring_up_in,
    input logic [8:0]  ft_ring_up_out,
    input logic [8:0]  ft_ring_dn_in,
    input logic [8:0]  ft_ring_dn_out,
    input logic [3:0]  ft_ctl_in,
    input logic [3:0]  ft_ctl_out,
    input logic [4:0]  ft_scan_up_in,
    input logic [4:0]  ft_scan_up_out,
    input logic [4:0]  ft_scan_dn_in,
    input logic [4:0]  ft_scan_dn_out
);

    string scope;

    logic [4:0]  old_scan_out;
    logic        old_eq_valid;
    logic [31:0] old_eq_data;
    logic        old_ring_out_valid;
    logic [7:0]  old_ring_out_data;
    logic [40:0] old_ft_smp_out;
    logic [33:0] old_ft_dec_out;
    logic [32:0] old_ft_eq_out;
    logic [8:0]  old_ft_ring_up_out;
    logic [8:0]  old_ft_ring_dn_out;
    logic [3:0]  old_ft_ctl_out;
    logic [4:0]  old_ft_scan_up_out;
    logic [4:0]  old_ft_scan_dn_out;

    r11_eq_slice #(
        .MACS         (MACS),
        .LOOP_LATENCY (LOOP_LATENCY),
        .SWAP_SYMBOLS (SWAP_SYMBOLS)
    ) u_release_1_1 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (old_scan_out),
        .smp_valid      (smp_valid),
        .smp_data       (smp_data),
        .eq_valid       (old_eq_valid),
        .eq_data        (old_eq_data),
        .dec_valid      (dec_valid),
        .dec_hold       (dec_hold),
        .dec_data       (dec_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (old_ring_out_valid),
        .ring_out_data  (old_ring_out_data),
        .ft_smp_in      (ft_smp_in),
        .ft_smp_out     (old_ft_smp_out),
        .ft_dec_in      (ft_dec_in),
        .ft_dec_out     (old_ft_dec_out),
        .ft_eq_in       (ft_eq_in),
        .ft_eq_out      (old_ft_eq_out),
        .ft_ring_up_in  (ft_ring_up_in),
        .ft_ring_up_out (old_ft_ring_up_out),
        .ft_ring_dn_in  (ft_ring_dn_in),
        .ft_ring_dn_out (old_ft_ring_dn_out),
        .ft_ctl_in      (ft_ctl_in),
        .ft_ctl_out     (old_ft_ctl_out),
        .ft_scan_up_in  (ft_scan_up_in),
        .ft_scan_up_out (old_ft_scan_up_out),
        .ft_scan_dn_in  (ft_scan_dn_in),
        .ft_scan_dn_out (old_ft_scan_dn_out)
    );

    initial begin
        scope = $sformatf("%m");
        scope = scope.substr(0, scope.len() - 12);
        lockstep_pkg::enroll(scope);
    end

    // ------------------------------------------------------------------------
    // Comparison at both clocks
    // ------------------------------------------------------------------------

    task automatic compare(string clock);
        if ($sampled(scan_en) !== 1'b0 || $sampled(test_mode) !== 1'b0) begin
            lockstep_pkg::skipped[{scope, " ", clock}]++;
            return;
        end
        lockstep_pkg::compared[{scope, " ", clock}]++;
        `LOCKSTEP_PORT(scan_out, old_scan_out)
        `LOCKSTEP_PORT(eq_valid, old_eq_valid)
        `LOCKSTEP_PORT(eq_data, old_eq_data)
        `LOCKSTEP_PORT(ring_out_valid, old_ring_out_valid)
        `LOCKSTEP_PORT(ring_out_data, old_ring_out_data)
        `LOCKSTEP_PORT(ft_smp_out, old_ft_smp_out)
        `LOCKSTEP_PORT(ft_dec_out, old_ft_dec_out)
        `LOCKSTEP_PORT(ft_eq_out, old_ft_eq_out)
        `LOCKSTEP_PORT(ft_ring_up_out, old_ft_ring_up_out)
        `LOCKSTEP_PORT(ft_ring_dn_out, old_ft_ring_dn_out)
        `LOCKSTEP_PORT(ft_ctl_out, old_ft_ctl_out)
        `LOCKSTEP_PORT(ft_scan_up_out, old_ft_scan_up_out)
        `LOCKSTEP_PORT(ft_scan_dn_out, old_ft_scan_dn_out)
    endtask

    always @(posedge core_clk) compare("core_clk");
    always @(posedge ring_clk) compare("ring_clk");

endmodule

`undef LOCKSTEP_PORT

bind diveq_top lockstep_top u_lockstep (.*);

bind eq_slice lockstep_slice #(
    .MACS         (MACS),
    .LOOP_LATENCY (LOOP_LATENCY),
    .SWAP_SYMBOLS (SWAP_SYMBOLS)
) u_lockstep (.*);
