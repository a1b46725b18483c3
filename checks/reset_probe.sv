// ============================================================================
// reset_probe.sv : LMS accumulators cleared by the core reset
// ============================================================================

// A core reset returns the LMS to its reset state, so every gradient
// accumulator must read 0 at each clock edge while the reset is asserted.
// The probe reads the front entry of each bank, which is the one that the
// adders and the update take.
module reset_probe #(
    parameter int MACS  = 3,
    parameter int BANKS = 3
) (
    input logic                    clk,
    input logic                    rst_n,
    input logic signed [23:0]      front_i [MACS][BANKS],
    input logic signed [23:0]      front_q [MACS][BANKS]
);

    int  errors;
    int  checked;
    logic cleared;

    always @(posedge clk) begin
        if (!rst_n) begin
            checked++;
            cleared = 1'b1;
            for (int l = 0; l < MACS; l++) begin
                for (int b = 0; b < BANKS; b++) begin
                    if (front_i[l][b] !== 24'sd0 || front_q[l][b] !== 24'sd0) begin
                        cleared = 1'b0;
                    end
                end
            end
            if (!cleared) begin
                errors++;
                if (errors <= 5) begin
                    $error("RESET PROBE %m at %0t: an accumulator reads other than 0 in reset", $time);
                end
            end
        end
    end

    final begin
        $display("RESET PROBE %m: %0d edges in reset, %0d errors", checked, errors);
        if (checked == 0) begin
            $display("RESET PROBE FAIL");
        end else if (errors != 0) begin
            $display("RESET PROBE FAIL");
        end else begin
            $display("RESET PROBE PASS");
        end
    end

endmodule

bind slice_lms reset_probe #(.MACS(MACS)) u_reset_probe (
    .clk     (clk),
    .rst_n   (rst_n),
    .front_i (acc_front_i),
    .front_q (acc_front_q)
);
