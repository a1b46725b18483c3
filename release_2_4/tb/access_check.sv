// ============================================================================
// access_check.sv : tap SRAM accesses that the tap sets need
// ============================================================================

// Each tap SRAM model reports its accesses to the package, and each checker
// compares its own access with the other SRAM of its bank. With three MACs
// a tap set holds word s of both SRAMs of its bank, so a fetch, an update or
// a copy takes both SRAMs at one word in the same cycle. Only a snapshot
// readback takes one SRAM alone, at a snapshot word.
package access_check_pkg;

    real access_ns [4][2][2];
    bit  access_write [4][2][2];
    int  access_word [4][2][2];

    function automatic void clear();
        for (int s = 0; s < 4; s++) begin
            for (int b = 0; b < 2; b++) begin
                for (int m = 0; m < 2; m++) begin
                    access_ns[s][b][m] = -1.0e9;
                end
            end
        end
    endfunction

endpackage

module access_check (
    input logic       A_CLK,
    input logic       A_MEN,
    input logic       A_WEN,
    input logic [5:0] A_ADDR
);

    import access_check_pkg::*;

    localparam int SET_WORDS = 6;

    real   period_ns = 6.666;
    string path;
    int    slice_index = -1;
    int  bank = -1;
    int  part = -1;
    int  accesses;
    int  errors;
    real last_ns = -1.0e9;

    // Slice, bank and SRAM from the instance path, which keeps the names of
    // the RTL in a flattened netlist too
    function automatic int digit_after(string path, string key);
        for (int i = 0; i + key.len() < path.len(); i++) begin
            if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] inside {["0":"9"]}) begin
                return path[i + key.len()] - "0";
            end
        end
        return -1;
    endfunction

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        clear();
        path        = $sformatf("%m");
        slice_index = digit_after(path, "u_slice");
        bank        = digit_after(path, "u_bank");
        for (int i = 0; i + 8 < path.len(); i++) begin
            if (path.substr(i, i + 5) == "u_bank" && path[i + 7] == "_") begin
                part = (path[i + 8] == "a") ? 0 : (path[i + 8] == "b") ? 1 : -1;
            end
        end
        if (slice_index < 0 || slice_index > 3 || bank < 0 || bank > 1 || part < 0) begin
            errors++;
            $error("CHECK ERROR access %s: the tap SRAM cannot be placed in a slice and bank", path);
        end
    end

    task automatic report(string message);
        errors++;
        if (errors <= 3) begin
            $error("CHECK ERROR access %s at %0.3f ns: %s", path, $realtime / 1ns, message);
        end
    endtask

    always @(posedge A_CLK) begin
        if (A_MEN === 1'b1 && slice_index >= 0 && part >= 0) begin
            last_ns = $realtime / 1ns;
            access_ns[slice_index][bank][part]    = last_ns;
            access_write[slice_index][bank][part] = (A_WEN === 1'b1);
            access_word[slice_index][bank][part]  = int'(A_ADDR);
            accesses++;
        end
    end

    always @(negedge A_CLK) begin
        real now;
        bit  write;
        int  word;
        bit  partner;
        string kind;

        now = $realtime / 1ns;
        if (slice_index >= 0 && part >= 0 && now - last_ns < 0.75 * period_ns) begin
            write   = access_write[slice_index][bank][part];
            word    = access_word[slice_index][bank][part];
            partner = (now - access_ns[slice_index][bank][1 - part] < 0.75 * period_ns);
            kind    = write ? "write" : "read";
            if (write || word < SET_WORDS) begin
                if (!partner) begin
                    report($sformatf("%s of word %0d without the other SRAM of the bank", kind, word));
                end else if (access_write[slice_index][bank][1 - part] != write ||
                             access_word[slice_index][bank][1 - part] != word) begin
                    report($sformatf("%s of word %0d beside another access of the other SRAM", kind, word));
                end
            end else if (partner) begin
                report($sformatf("readback of snapshot word %0d with an access of the other SRAM", word));
            end
        end
    end

    final begin
        $display("CHECK access %s: %0d accesses, %0d errors", path, accesses, errors);
        if (errors != 0) begin
            $display("CHECK FAIL access");
        end else if (accesses != 0) begin
            $display("CHECK PASS access");
        end
    end

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist access_check u_access_check (
    .A_CLK  (A_CLK),
    .A_MEN  (A_MEN),
    .A_WEN  (A_WEN),
    .A_ADDR (A_ADDR)
);
