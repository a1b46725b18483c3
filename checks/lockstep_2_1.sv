// ============================================================================
// lockstep_2_1.sv : release 2.1 top against release 2.0, every edge
// ============================================================================

// Bound into diveq_top with release 2.0 renamed beside it as u_frozen. The
// compared signals come from lockstep_2_1_lists.svh, which
// checks/lockstep_2_1.py writes. Outputs are ports of the binding, and the
// hierarchical names of registers and gates resolve upwards from diveq_top.
//
// Every value is taken with $sampled, its value just before the clock edge.
// Inputs that the bench changes on a falling edge, and registers behind clock
// gates, which change a few delta cycles after the edge, therefore never race
// the comparison. A gate passes the edge exactly when its latched enable or
// scan enable, sampled at that edge, is high.
`define LOCKSTEP_2_1_COMPARE(kind, name, new_value, old_value) \
    if (!listed) begin \
        signals[kind]++; \
    end \
    if ($sampled(new_value) !== $sampled(old_value)) begin \
        mismatch(kind, name, clock, $sformatf("'h%h", $sampled(new_value)), $sformatf("'h%h", $sampled(old_value))); \
    end

`define LOCKSTEP_2_1_OUTPUT(name) \
    `LOCKSTEP_2_1_COMPARE("output", `"name`", name, u_frozen.name)

`define LOCKSTEP_2_1_REGISTER(name) \
    `LOCKSTEP_2_1_COMPARE("register", `"name`", name, u_frozen.name)

`define LOCKSTEP_2_1_GATE(name, enable, scan) \
    `LOCKSTEP_2_1_COMPARE("gate", `"name`", (name.enable || name.scan), (u_frozen.name.enable || u_frozen.name.scan))

// The copy's gate of release 2.1 also opens at its refresh cycles. An edge
// that only release 2.1 passes is counted as a refresh when the busy flag is
// low, and is a mismatch otherwise. The copy holds its value while the flag
// is high, so a gate opened then would change no register.
`define LOCKSTEP_2_1_REFRESH_GATE(name, enable, scan, flag) \
    if (!listed) begin \
        signals["gate"]++; \
    end \
    if ($sampled(name.enable || name.scan) !== $sampled(u_frozen.name.enable || u_frozen.name.scan)) begin \
        if ($sampled(name.enable || name.scan) === 1'b1 && \
            $sampled(u_frozen.name.enable || u_frozen.name.scan) === 1'b0 && $sampled(flag) === 1'b0) begin \
            if (clock == "core_clk") begin \
                refreshes++; \
            end \
        end else begin \
            mismatch("gate", `"name`", clock, \
                     $sformatf("'h%h with flag 'h%h", $sampled(name.enable || name.scan), $sampled(flag)), \
                     $sformatf("'h%h", $sampled(u_frozen.name.enable || u_frozen.name.scan))); \
        end \
    end

module lockstep_2_1 (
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

    localparam int SHOWN = 20;

    longint unsigned compared [string];
    longint unsigned outside [string];
    longint unsigned refreshes;
    int unsigned     signals [string];
    int unsigned     mismatches [string];
    int unsigned     by_name [string];
    int unsigned     shown;
    bit              listed;

    // Outputs are left open and compared through the instance's ports
    /* verilator lint_off PINCONNECTEMPTY */
    r20_diveq_top u_frozen (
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
        .sym0_data      (),
        .sym0_valid     (),
        .sym1_data      (),
        .sym1_valid     (),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (),
        .ring_out_valid (),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    initial begin
        signals["output"]      = 0;
        signals["register"]    = 0;
        signals["gate"]        = 0;
        mismatches["output"]   = 0;
        mismatches["register"] = 0;
        mismatches["gate"]     = 0;
        compared["core_clk"]   = 0;
        compared["ring_clk"]   = 0;
        outside["core_clk"]    = 0;
        outside["ring_clk"]    = 0;
    end

    function automatic void mismatch(string kind, string name, string clock, string new_value,
                                     string old_value);
        if (shown < SHOWN) begin
            $display("LOCKSTEP MISMATCH at %0.3f ns, %s edge: %s %s is %s in release 2.1, %s in release 2.0",
                     $realtime, clock, kind, name, new_value, old_value);
            shown++;
        end
        mismatches[kind]++;
        if (by_name.exists(name)) begin
            by_name[name]++;
        end else begin
            by_name[name] = 1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Comparison at every edge of both clocks
    // ------------------------------------------------------------------------

    task automatic compare(string clock);
        compared[clock]++;
        if ($sampled(scan_en) !== 1'b0 || $sampled(test_mode) !== 1'b0) begin
            outside[clock]++;
        end
        `include "lockstep_2_1_lists.svh"
        listed = 1'b1;
    endtask

    always @(posedge core_clk) compare("core_clk");
    always @(posedge ring_clk) compare("ring_clk");

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    final begin
        bit    passed;
        string name;

        passed = refreshes > 0;
        foreach (compared[name]) begin
            $display("LOCKSTEP %s: %0d edges compared, %0d outside functional mode", name, compared[name],
                     outside[name]);
            if (compared[name] == 0) begin
                passed = 1'b0;
            end
        end
        $display("LOCKSTEP %0d outputs, %0d registers and %0d clock gates compared at each edge",
                 signals["output"], signals["register"], signals["gate"]);
        $display("LOCKSTEP refresh: %0d core edges at which only the copy gate of release 2.1 opens", refreshes);
        foreach (by_name[name]) begin
            $display("LOCKSTEP %s: %0d mismatches", name, by_name[name]);
        end
        foreach (mismatches[name]) begin
            $display("LOCKSTEP %s mismatches: %0d", name, mismatches[name]);
            if (mismatches[name] != 0 || signals[name] == 0) begin
                passed = 1'b0;
            end
        end
        if (passed) begin
            $display("LOCKSTEP PASS");
        end else begin
            $display("LOCKSTEP FAIL");
        end
    end

endmodule

`undef LOCKSTEP_2_1_REFRESH_GATE
`undef LOCKSTEP_2_1_GATE
`undef LOCKSTEP_2_1_REGISTER
`undef LOCKSTEP_2_1_OUTPUT
`undef LOCKSTEP_2_1_COMPARE

bind diveq_top lockstep_2_1 u_lockstep (.*);
