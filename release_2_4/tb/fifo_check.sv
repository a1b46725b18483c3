// ============================================================================
// fifo_check.sv : two-cycle read rules at each deskew FIFO macro
// ============================================================================

// Bound to the macro's simulation model, so it runs on the RTL and on flat
// netlists alike. Edges are told apart by time, not counted, because either
// port may sit behind a clock gate.
module fifo_check (
    input logic       A_CLK,
    input logic       A_MEN,
    input logic       A_WEN,
    input logic [8:0] A_ADDR,
    input logic       B_CLK,
    input logic       B_MEN,
    input logic       B_WEN,
    input logic       B_REN,
    input logic [8:0] B_ADDR
);

    real        period_ns = 6.666;
    real        read_time [2];
    logic [8:0] read_address [2];
    int         reads;
    int         writes;
    int         errors;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        for (int i = 0; i < 2; i++) begin
            read_time[i]    = -1.0e9;
            read_address[i] = '0;
        end
    end

    task automatic report(string message);
        errors++;
        if (errors <= 3) begin
            $display("CHECK ERROR fifo %m at %0.3f ns: %s", $realtime / 1ns, message);
        end
    endtask

    // port B reads
    always @(posedge B_CLK) begin
        real now;

        now = $realtime / 1ns;
        if (B_MEN === 1'b1 && B_WEN !== 1'b1 && B_REN === 1'b1) begin
            if (now - read_time[0] < 1.5 * period_ns) begin
                report($sformatf("read of %0d in the cycle after the read of %0d", B_ADDR,
                                 read_address[0]));
            end
            read_time[1]    = read_time[0];
            read_address[1] = read_address[0];
            read_time[0]    = now;
            read_address[0] = B_ADDR;
            reads++;
        end
    end

    // port A writes against the two edges after a read
    always @(posedge A_CLK) begin
        real now;

        now = $realtime / 1ns;
        if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
            for (int i = 0; i < 2; i++) begin
                if (A_ADDR == read_address[i] && now - read_time[i] > 0.5 * period_ns &&
                    now - read_time[i] < 2.5 * period_ns) begin
                    report($sformatf("write of %0d %0.3f ns after port B read it", A_ADDR,
                                     now - read_time[i]));
                end
            end
            writes++;
        end
    end

    final begin
        $display("CHECK fifo %m: %0d reads, %0d writes, %0d errors", reads, writes, errors);
        if (errors != 0) begin
            $display("CHECK FAIL fifo");
        end else if (reads != 0 && writes != 0) begin
            $display("CHECK PASS fifo");
        end
    end

endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist fifo_check u_fifo_check (
    .A_CLK  (A_CLK),
    .A_MEN  (A_MEN),
    .A_WEN  (A_WEN),
    .A_ADDR (A_ADDR),
    .B_CLK  (B_CLK),
    .B_MEN  (B_MEN),
    .B_WEN  (B_WEN),
    .B_REN  (B_REN),
    .B_ADDR (B_ADDR)
);
