// ============================================================================
// count_probe.sv : switch count rules at the switch controller
// ============================================================================

module count_probe (
    input logic            clk,
    input logic            rst_n,
    input logic            init,
    input logic            clear_counts,
    input logic [1:0]      active,
    input logic [1:0][7:0] switches
);

    logic            sampled;
    logic            last_init;
    logic            last_clear;
    logic [1:0]      last_active;
    logic [1:0][7:0] last_switches;
    logic [7:0]      expected;
    logic            swapped;
    int              errors;
    int              same_cycle;
    int              at_full;
    int              clears;

    // A swap changes a carrier's active bit at the edge that counts it, and
    // init changes it without a count. Each edge is checked against the
    // values seen just before the edge ahead of it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sampled <= 1'b0;
        end else begin
            if (sampled) begin
                for (int c = 0; c < 2; c++) begin
                    swapped = (active[c] != last_active[c]) && !last_init;
                    if (last_clear) begin
                        expected = swapped ? 8'd1 : 8'd0;
                    end else if (swapped) begin
                        expected = (last_switches[c] == 8'hff) ? 8'hff : last_switches[c] + 8'd1;
                    end else begin
                        expected = last_switches[c];
                    end
                    if (switches[c] !== expected) begin
                        errors++;
                        $display("COUNT PROBE carrier %0d at %0t: count %0d, expected %0d", c, $time,
                                 switches[c], expected);
                    end
                    if (swapped && last_clear) begin
                        same_cycle++;
                    end
                    if (swapped && !last_clear && last_switches[c] == 8'hff) begin
                        at_full++;
                    end
                end
                if (last_clear) begin
                    clears++;
                end
            end
            sampled       <= 1'b1;
            last_init     <= init;
            last_clear    <= clear_counts;
            last_active   <= active;
            last_switches <= switches;
        end
    end

    final begin
        $display("COUNT PROBE clears %0d, swaps in the cycle of a clear %0d, swaps at 255 %0d, errors %0d",
                 clears, same_cycle, at_full, errors);
        if (errors == 0 && same_cycle > 0 && at_full > 0 && clears > 0) begin
            $display("COUNT PROBE PASS");
        end else begin
            $display("COUNT PROBE FAIL");
        end
    end

endmodule

bind top_switch_ctrl count_probe count_probe (
    .clk          (clk),
    .rst_n        (rst_n),
    .init         (init),
    .clear_counts (clear_counts),
    .active       (active),
    .switches     (switches)
);
