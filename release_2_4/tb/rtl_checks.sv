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

// The copy holds the ring's registers in every cycle with the synchronized
// busy flag and the pending flag low, and never changes at an edge that
// closes a cycle with the flag shown. After a stop seen with the flag low it
// keeps its value up to its edge after the start: the refresh at edge
// ((24 - p) mod 64) + 1, edge 3 after a command toggle written in the stop,
// or edge 1 if the fall was seen but not loaded. A start is an edge more than
// one and a half periods after the last. Every toggle that changed across a
// stop arrives at edge 2, all in one cycle. After a core reset the flag is
// shown at the fifth and sixth edge after the release of the reset port, and
// with the ring's flag low it falls so that the copy loads at the seventh.
module config_check #(
    parameter int BITS     = 100,
    parameter int COMMANDS = 5
) (
    input logic                clk,
    input logic                rst_n,
    input logic                busy_raw,
    input logic                busy_sync,
    input logic                pending,
    input logic [5:0]          phase,
    input logic [COMMANDS-1:0] command_toggle,
    input logic [COMMANDS-1:0] toggle_sync,
    input logic [COMMANDS-1:0] toggle_late,
    input logic [BITS-1:0]     config_core,
    input logic [BITS-1:0]     config_ring
);

    localparam int PHASES        = 64;
    localparam int REFRESH_PHASE = 24;
    localparam int TOGGLE_EDGE   = 3;
    localparam int LOAD_EDGE     = 1;
    localparam int ARRIVAL_EDGE  = 2;

    // The logic leaves reset at the fourth edge after the port's release. The
    // flag is shown at the next two edges, and the copy loads at the third.
    localparam int RESET_EDGES   = 4;
    localparam int SHOWN_EDGES   = 2;
    localparam int FALL_EDGE     = 3;

    int                  checked;
    int                  errors;
    int                  starts;
    int                  timed;
    logic [63:0]         refresh_phases = '0;
    real                 last_ns   = -1.0;
    real                 period_ns = 0.0;
    int                  after_start;
    int                  copy_edge = 0;
    logic [BITS-1:0]     held;
    logic [BITS-1:0]     ring_before;
    logic [BITS-1:0]     core_before;
    logic                busy_before = 1'b0;
    logic [COMMANDS-1:0] toggles_before;
    logic [COMMANDS-1:0] arriving;
    int                  toggle_edge = 0;
    int                  arrivals;
    int                  out_of_reset = 0;
    logic                raw_seen;
    int                  resets_timed;

    task automatic report(string message);
        errors++;
        if (errors <= 3) begin
            $display("CHECK ERROR config %m at %0.3f ns: %s", $realtime / 1ns, message);
        end
    endtask

    always @(posedge clk) begin
        real                 now;
        logic [COMMANDS-1:0] arrived;

        now = $realtime / 1ns;
        if (rst_n !== 1'b1) begin
            copy_edge    = 0;
            toggle_edge  = 0;
            busy_before  = 1'b0;
            out_of_reset = 0;
            raw_seen     = 1'b0;
        end else begin
            // edges after a core reset
            if (out_of_reset <= FALL_EDGE) begin
                out_of_reset++;
            end
            if (out_of_reset <= SHOWN_EDGES) begin
                raw_seen = raw_seen || busy_raw !== 1'b0;
                if (busy_sync !== 1'b1) begin
                    report($sformatf("flag not shown at edge %0d after the release",
                                     RESET_EDGES + out_of_reset));
                end
            end else if (out_of_reset == FALL_EDGE && !raw_seen) begin
                if (busy_sync !== 1'b0 || pending !== 1'b1) begin
                    report($sformatf("flag %b and pending %b at edge %0d after the release",
                                     busy_sync, pending, RESET_EDGES + FALL_EDGE));
                end
                resets_timed++;
            end

            if (busy_before === 1'b1 && config_core !== core_before) begin
                report($sformatf("copy changed at an edge with the flag shown: %h, before %h",
                                 config_core, core_before));
            end

            // start after a stop, which may have come at the edge of a copy
            if (period_ns > 0.0 && now - last_ns > 1.5 * period_ns) begin
                starts++;
                if (copy_edge != 0 && after_start > copy_edge && config_core !== ring_before) begin
                    report($sformatf("copy not taken at edge %0d before the stop: %h, ring %h",
                                     copy_edge, config_core, ring_before));
                end else if (copy_edge != 0 && after_start <= copy_edge && config_core !== held) begin
                    report($sformatf("copy changed before edge %0d, before the stop: %h, held %h",
                                     copy_edge, config_core, held));
                end
                copy_edge = 0;
                arriving  = command_toggle ^ toggles_before;
                if (arriving != '0) begin
                    toggle_edge = 1;
                end
                if (busy_sync === 1'b0) begin
                    copy_edge = (REFRESH_PHASE - int'(phase) + PHASES) % PHASES + 1;
                    if (command_toggle !== toggles_before && copy_edge > TOGGLE_EDGE) begin
                        copy_edge = TOGGLE_EDGE;
                    end
                    if (pending === 1'b1) begin
                        copy_edge = LOAD_EDGE;
                    end
                    held = config_core;
                    after_start = 1;
                    if (config_core !== config_ring) begin
                        timed++;
                        if (copy_edge == (REFRESH_PHASE - int'(phase) + PHASES) % PHASES + 1) begin
                            refresh_phases[phase] = 1'b1;
                        end
                    end
                end
            end

            // toggles that changed across the stop arrive together at edge 2
            if (toggle_edge != 0) begin
                arrived = (toggle_sync ^ toggle_late) & arriving;
                if (toggle_edge <= ARRIVAL_EDGE && arrived != '0) begin
                    report($sformatf("toggles %b arrive at edge %0d after the start", arrived,
                                     toggle_edge - 1));
                end else if (toggle_edge > ARRIVAL_EDGE && arrived !== arriving) begin
                    report($sformatf("toggles %b changed in the stop, %b arrive at edge %0d",
                                     arriving, arrived, ARRIVAL_EDGE));
                end else if (toggle_edge > ARRIVAL_EDGE) begin
                    arrivals += $countones(arriving);
                end
                toggle_edge = (toggle_edge > ARRIVAL_EDGE) ? 0 : toggle_edge + 1;
            end

            if ($isunknown({busy_sync, pending})) begin
                report($sformatf("busy flag %b, pending %b", busy_sync, pending));
            end else if (copy_edge != 0 && busy_sync) begin
                copy_edge = 0;
            end else if (copy_edge != 0 && after_start <= copy_edge) begin
                if (config_core !== held) begin
                    report($sformatf("copy changed before edge %0d after the start: %h, held %h",
                                     copy_edge, config_core, held));
                end
                after_start++;
                checked++;
            end else if (copy_edge != 0) begin
                if (config_core !== config_ring) begin
                    report($sformatf("copy not taken at edge %0d after the start: %h, ring %h",
                                     copy_edge, config_core, config_ring));
                end
                copy_edge = 0;
                checked++;
            end else if (!busy_sync && !pending) begin
                if (config_core !== config_ring) begin
                    report($sformatf("copy %h, ring %h", config_core, config_ring));
                end
                checked++;
            end
        end
        if (last_ns >= 0.0 && (period_ns == 0.0 || now - last_ns < period_ns)) begin
            period_ns = now - last_ns;
        end
        last_ns        = now;
        toggles_before = command_toggle;
        ring_before    = config_ring;
        core_before    = config_core;
        if (rst_n === 1'b1) begin
            busy_before = busy_sync;
        end
    end

    final begin
        $display("CHECK config %m: %0d cycles checked, %0d starts, %0d copies timed, %0d of them %s",
                 checked, starts, timed, $countones(refresh_phases),
                 $sformatf("phases of the refresh, %0d toggles arrived, %0d %s, %0d errors",
                           arrivals, resets_timed, "releases timed", errors));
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

bind top_core_bridge config_check #(.BITS(CONFIG_BITS), .COMMANDS(COMMANDS)) u_config_check (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .busy_raw       (config_busy),
    .busy_sync      (config_busy_sync),
    .pending        (config_pending),
    .phase          (phase),
    .command_toggle (command_toggle),
    .toggle_sync    (toggle_sync),
    .toggle_late    (toggle_late),
    .config_core    (config_core),
    .config_ring    (config_ring)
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
