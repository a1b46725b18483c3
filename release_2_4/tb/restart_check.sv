// ============================================================================
// restart_check.sv : standby delays kept off evaluations and crossfades
// ============================================================================

// The feeder restarts a branch's MSE averages at the edge that closes a
// cycle with mse_reset high, as it applies a new delay. The edge that closes
// a cycle with evaluate high is the state register edge of an evaluation,
// and the edge before it the condition register edge. Neither may take a
// restart of a branch of that carrier, and neither may any edge that closes
// a cycle of its crossfade.
module restart_check (
    input logic       clk,
    input logic       rst_n,
    input logic [3:0] mse_reset,
    input logic [1:0] evaluate,
    input logic [1:0] crossfade
);

    logic [3:0] restarted;
    int         restarts;
    int         evaluations [2];
    int         errors;

    task automatic report(int branch, string edge_name);
        errors++;
        if (errors <= 5) begin
            $display("CHECK ERROR restart at %0.3f ns: branch %0d restarts at %s of carrier %0d",
                     $realtime / 1ns, branch, edge_name, branch / 2);
        end
    endtask

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            restarted = '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (restarted[b] && evaluate[b / 2] === 1'b1) begin
                    report(b, "the condition register edge of an evaluation");
                end
                if (mse_reset[b] === 1'b1) begin
                    restarts++;
                    if (evaluate[b / 2] === 1'b1) begin
                        report(b, "the state register edge of an evaluation");
                    end
                    if (crossfade[b / 2] === 1'b1) begin
                        report(b, "an edge inside the crossfade");
                    end
                end
            end
            for (int c = 0; c < 2; c++) begin
                evaluations[c] += int'(evaluate[c] === 1'b1);
            end
            for (int b = 0; b < 4; b++) begin
                restarted[b] = mse_reset[b] === 1'b1;
            end
        end
    end

    final begin
        $display("CHECK restart %m: %0d restarts, %0d and %0d evaluations, %0d errors",
                 restarts, evaluations[0], evaluations[1], errors);
        if (errors != 0) begin
            $display("CHECK FAIL restart");
        end else if (evaluations[0] + evaluations[1] == 0) begin
            $display("CHECK FAIL restart: no evaluation seen");
        end else begin
            $display("CHECK PASS restart");
        end
    end

endmodule

// ============================================================================
// Bindings
// ============================================================================

bind diveq_top restart_check u_restart_check (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .mse_reset (mse_reset),
    .evaluate  (evaluate),
    .crossfade (crossfade)
);
