// ============================================================================
// rtl_checks.sv : pipeline rules checked at internal RTL signals
// ============================================================================

// ============================================================================
// FIFO read register
// ============================================================================

// The register loads at the second edge after the read edge and at no other.
module read_load_check (
    input logic clk,
    input logic rst_n,
    input logic read_enable,
    input logic read_load
);

    logic [1:0] history;
    int         edges;
    int         loads;
    int         errors;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= '0;
            edges   <= 0;
        end else begin
            if (edges >= 2 && read_load !== history[1]) begin
                errors++;
                if (errors <= 3) begin
                    $display("CHECK ERROR read_load %m at %0.3f ns: read_load %b, read enable %b two cycles before",
                             $realtime / 1ns, read_load, history[1]);
                end
            end
            loads   <= loads + int'(read_load === 1'b1);
            history <= {history[0], read_enable};
            edges   <= (edges < 2) ? edges + 1 : edges;
        end
    end

    final begin
        $display("CHECK read_load %m: %0d loads, %0d errors", loads, errors);
        if (errors != 0) begin
            $display("CHECK FAIL read_load");
        end else if (loads != 0) begin
            $display("CHECK PASS read_load");
        end
    end

endmodule

// ============================================================================
// Switch evaluation against the combiner
// ============================================================================

// When the combiner samples the state for symbol m, the evaluation of symbol
// m - APPLY_SYMBOLS must already be registered. arrive is high in the cycle
// after the sampling edge, so the evaluation must come an edge before the
// edge that closes that cycle.
module apply_check #(
    parameter int APPLY_SYMBOLS = 3
) (
    input logic       clk,
    input logic       rst_n,
    input logic [1:0] evaluate,
    input logic [1:0] arrive
);

    int evaluations [2];
    int settled [2];
    int arrivals [2];
    int errors;
    int checked;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 2; c++) begin
                evaluations[c] = 0;
                settled[c]     = 0;
                arrivals[c]    = 0;
            end
        end else begin
            for (int c = 0; c < 2; c++) begin
                if (arrive[c] === 1'b1) begin
                    if (settled[c] < arrivals[c] - APPLY_SYMBOLS + 1) begin
                        errors++;
                        if (errors <= 3) begin
                            $display("CHECK ERROR apply %m at %0.3f ns: carrier %0d samples symbol %0d after %0d evaluations",
                                     $realtime / 1ns, c, arrivals[c], settled[c]);
                        end
                    end
                    checked++;
                end
            end
            for (int c = 0; c < 2; c++) begin
                arrivals[c]    += int'(arrive[c] === 1'b1);
                settled[c]      = evaluations[c];
                evaluations[c] += int'(evaluate[c] === 1'b1);
            end
        end
    end

    final begin
        $display("CHECK apply %m: %0d arrivals, %0d errors", checked, errors);
        if (errors != 0) begin
            $display("CHECK FAIL apply");
        end else if (checked != 0) begin
            $display("CHECK PASS apply");
        end
    end

endmodule

// ============================================================================
// Configuration copy
// ============================================================================

// The core clocks its copy only in the first cycle after the synchronized
// busy flag falls. In every later cycle with the flag still low, the copy
// must hold the ring's registers. A core clock that stops during a ring
// write, or three core periods longer than one ring period, can break this.
module config_check #(
    parameter int BITS = 100
) (
    input logic            clk,
    input logic            rst_n,
    input logic            busy_sync,
    input logic            pending,
    input logic [BITS-1:0] config_core,
    input logic [BITS-1:0] config_ring
);

    int checked;
    int errors;

    always @(posedge clk) begin
        if (rst_n === 1'b1) begin
            if ($isunknown({busy_sync, pending})) begin
                errors++;
                if (errors <= 3) begin
                    $display("CHECK ERROR config %m at %0.3f ns: busy flag %b, pending %b",
                             $realtime / 1ns, busy_sync, pending);
                end
            end else if (!busy_sync && !pending) begin
                if (config_core !== config_ring) begin
                    errors++;
                    if (errors <= 3) begin
                        $display("CHECK ERROR config %m at %0.3f ns: copy %h, ring %h",
                                 $realtime / 1ns, config_core, config_ring);
                    end
                end
                checked++;
            end
        end
    end

    final begin
        $display("CHECK config %m: %0d cycles checked, %0d errors", checked, errors);
        if (errors != 0) begin
            $display("CHECK FAIL config");
        end else if (checked != 0) begin
            $display("CHECK PASS config");
        end
    end

endmodule

// ============================================================================
// Sign queue of the LMS
// ============================================================================

module sign_check #(
    parameter int BITS = 4
) (
    input logic            clk,
    input logic            rst_n,
    input logic            sign_pop,
    input logic [BITS-1:0] sign_count
);

    int pops;
    int errors;

    always @(posedge clk) begin
        if (rst_n === 1'b1 && sign_pop === 1'b1) begin
            if (sign_count == '0 || $isunknown(sign_count)) begin
                errors++;
                if (errors <= 3) begin
                    $display("CHECK ERROR sign %m at %0.3f ns: a sign is taken from an empty queue",
                             $realtime / 1ns);
                end
            end
            pops++;
        end
    end

    final begin
        $display("CHECK sign %m: %0d signs taken, %0d errors", pops, errors);
        if (errors != 0) begin
            $display("CHECK FAIL sign");
        end else if (pops != 0) begin
            $display("CHECK PASS sign");
        end
    end

endmodule

// ============================================================================
// Bank SRAM requests
// ============================================================================

// index 0 u_bank0_a, 1 u_bank0_b, 2 u_bank1_a, 3 u_bank1_b
module bank_check (
    input logic       clk,
    input logic       rst_n,
    input logic [3:0] sram_read,
    input logic [3:0] sram_write
);

    int reads;
    int writes;
    int errors;

    always @(posedge clk) begin
        if (rst_n === 1'b1) begin
            if ((sram_read & sram_write) != 4'b0000 || $isunknown({sram_read, sram_write})) begin
                errors++;
                if (errors <= 3) begin
                    $display("CHECK ERROR bank %m at %0.3f ns: read %b and write %b in one cycle",
                             $realtime / 1ns, sram_read, sram_write);
                end
            end
            reads  += $countones(sram_read);
            writes += $countones(sram_write);
        end
    end

    final begin
        $display("CHECK bank %m: %0d reads, %0d writes, %0d errors", reads, writes, errors);
        if (errors != 0) begin
            $display("CHECK FAIL bank");
        end else if (reads != 0 && writes != 0) begin
            $display("CHECK PASS bank");
        end
    end

endmodule

// ============================================================================
// Bindings
// ============================================================================

bind top_fifo_read read_load_check u_read_load_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_enable (read_enable),
    .read_load   (read_load)
);

bind top_switch_ctrl apply_check u_apply_check (
    .clk      (clk),
    .rst_n    (rst_n),
    .evaluate (evaluate),
    .arrive   (arrive)
);

bind top_core_bridge config_check #(.BITS(CONFIG_BITS)) u_config_check (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .busy_sync   (config_busy_sync),
    .pending     (config_pending),
    .config_core (config_core),
    .config_ring (config_ring)
);

bind slice_lms sign_check #(.BITS($bits(sign_count))) u_sign_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .sign_pop   (sign_pop),
    .sign_count (sign_count)
);

bind slice_taps bank_check u_bank_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .sram_read  (sram_read),
    .sram_write (sram_write)
);
