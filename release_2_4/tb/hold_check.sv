// ============================================================================
// hold_check.sv : dec_hold of every decision against the model
// ============================================================================

// Each line of hold<c>.hex holds the segment of a symbol of carrier c and
// the hold bit of each of its branches (bit 0 for the first). A core reset
// starts the next segment at its assertion, and the symbols of a segment
// that had not reached the slicer by then never come.
module hold_check (
    input logic       clk,
    input logic       core_rst_n,
    input logic [1:0] dec_valid,
    input logic [3:0] dec_hold
);

    localparam int SYMBOL_LINES = 1 << 18;
    localparam int CARRIERS     = 2;

    logic [7:0]  expected [CARRIERS][SYMBOL_LINES];
    logic [31:0] counts [4];
    int          count [CARRIERS];
    int          index [CARRIERS];
    int          compared [CARRIERS];
    int          skipped;
    int          errors;
    int          segment;
    bit          released;
    bit          loaded;
    string       path;

    task automatic report(string message);
        errors++;
        if (errors <= 5) begin
            $display("CHECK ERROR hold at %0.3f ns: %s", $realtime / 1ns, message);
        end
    endtask

    // Vectors
    initial begin
        string test_name;
        string case_root;

        loaded = 1'b0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "";
        end
        if (!$value$plusargs("cases=%s", case_root)) begin
            case_root = "tests/cases_2_4";
        end
        path = {case_root, "/", test_name, "/"};
        for (int i = 0; i < 4; i++) begin
            counts[i] = '1;
        end
        $readmemh({path, "count.hex"}, counts);
        loaded = !$isunknown(counts[2]) && !$isunknown(counts[3]) &&
                 counts[2] <= SYMBOL_LINES && counts[3] <= SYMBOL_LINES;
        for (int c = 0; c < CARRIERS; c++) begin
            count[c]    = loaded ? int'(counts[2 + c]) : 0;
            index[c]    = 0;
            compared[c] = 0;
            if (count[c] > 0) begin
                for (int i = 0; i < count[c]; i++) begin
                    expected[c][i] = 'x;
                end
                $readmemh($sformatf("%shold%0d.hex", path, c), expected[c], 0, count[c] - 1);
                if ($isunknown(expected[c][count[c] - 1])) begin
                    loaded = 1'b0;
                end
            end
        end
    end

    // Segments
    always @(core_rst_n) begin
        if (core_rst_n === 1'b1) begin
            released = 1'b1;
        end else if (core_rst_n === 1'b0 && released) begin
            segment++;
        end
    end

    // Decisions
    always @(posedge clk) begin
        logic [1:0] bits;

        if (loaded && core_rst_n === 1'b1) begin
            for (int c = 0; c < CARRIERS; c++) begin
                if (dec_valid[c] === 1'b1) begin
                    while (index[c] < count[c] &&
                           int'(expected[c][index[c]][7:4]) != segment % 16) begin
                        index[c]++;
                        skipped++;
                    end
                    if (index[c] >= count[c] ||
                        int'(expected[c][index[c]][7:4]) != segment % 16) begin
                        report($sformatf("carrier %0d decision in segment %0d with no symbol left",
                                         c, segment));
                        index[c] = count[c];
                        continue;
                    end
                    bits = dec_hold[2 * c +: 2];
                    if (bits !== expected[c][index[c]][1:0]) begin
                        report($sformatf("carrier %0d symbol %0d (segment %0d): dec_hold %b, expected %b",
                                         c, index[c], segment, bits, expected[c][index[c]][1:0]));
                    end
                    index[c]++;
                    compared[c]++;
                end
            end
        end
    end

    final begin
        int left;

        left = 0;
        for (int c = 0; c < CARRIERS; c++) begin
            for (int i = index[c]; i < count[c]; i++) begin
                left += int'(int'(expected[c][i][7:4]) == segment % 16);
            end
        end
        $display("CHECK hold %m: %0d and %0d decisions compared, %0d symbols skipped at resets, %0d of the last segment unseen, %0d errors",
                 compared[0], compared[1], skipped, left, errors);
        if (!loaded) begin
            $display("CHECK FAIL hold: %shold0.hex or hold1.hex is missing or short", path);
        end else if (errors != 0 || left != 0) begin
            $display("CHECK FAIL hold");
        end else if (compared[0] + compared[1] != 0) begin
            $display("CHECK PASS hold");
        end
    end

endmodule

// ============================================================================
// Bindings
// ============================================================================

bind diveq_top hold_check u_hold_check (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .dec_valid  (dec_valid),
    .dec_hold   (dec_hold)
);
