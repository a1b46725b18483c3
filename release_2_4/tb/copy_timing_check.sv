// ============================================================================
// copy_timing_check.sv : crossing copies against changes of their source
// ============================================================================

// A copy clocked with the synchronized busy flag low must come at least one
// functional core period (6.666 ns) after the edge that last changed the word
// it copies, the bound that the constraints put on every path between the
// clocks. The ring's configuration and the core's held values change only at
// edges of their own clock, so the time of a change is that of its edge.
module copy_timing_check #(
    parameter int    BITS      = 108,
    parameter real   WINDOW_NS = 6.666,
    parameter string KIND      = "copy_timing"
) (
    input logic            copy_clk,
    input logic            rst_n,
    input logic            busy_sync,
    input logic [BITS-1:0] config_ring
);

    real   changed_ns = -1.0e9;
    real   copied_ns  = -1.0e9;
    real   before_ns  = 1.0e9;
    real   after_ns   = 1.0e9;
    int    changes;
    int    copies;
    int    errors;
    string path;

    initial begin
        path = $sformatf("%m");
    end

    task automatic report(real distance_ns);
        errors++;
        if (errors <= 3) begin
            $display("CHECK ERROR %s %s at %0.3f ns: copy with the flag low %0.3f ns after a change",
                     KIND, path, $realtime / 1ns, distance_ns);
        end
    endtask

    // Copies with the flag low
    always @(posedge copy_clk) begin
        real now;

        now = $realtime / 1ns;
        if (rst_n === 1'b1 && busy_sync === 1'b0) begin
            if (now - changed_ns < WINDOW_NS) begin
                report(now - changed_ns);
            end
            if (now - changed_ns < after_ns) begin
                after_ns = now - changed_ns;
            end
            copied_ns = now;
            copies++;
        end
    end

    // A change in the time step of a copy is caught here, whichever of the two
    // the simulator runs first.
    always @(config_ring) begin
        real now;

        now = $realtime / 1ns;
        if (now != changed_ns) begin
            if (now == copied_ns) begin
                report(0.0);
            end else if (now - copied_ns < before_ns) begin
                before_ns = now - copied_ns;
            end
            changes++;
        end
        changed_ns = now;
    end

    function automatic string distance(real value_ns);
        return (value_ns < 1.0e8) ? $sformatf("%0.3f ns", value_ns) : "none";
    endfunction

    final begin
        $display("CHECK %s %m: %0d copies with the flag low, %0d changes, %0d errors, nearest copy %s before and %s after a change",
                 KIND, copies, changes, errors, distance(before_ns), distance(after_ns));
        if (errors != 0) begin
            $display("CHECK FAIL %s %m: %0d copies within %0.3f ns after a change", KIND, errors,
                     WINDOW_NS);
        end else if (copies != 0 && changes != 0) begin
            $display("CHECK PASS %s", KIND);
        end
    end

endmodule

// ============================================================================
// Bindings
// ============================================================================

bind top_core_bridge copy_timing_check #(.BITS(CONFIG_BITS)) u_copy_timing_check (
    .copy_clk    (config_clk),
    .rst_n       (core_rst_n),
    .busy_sync   (config_busy_sync),
    .config_ring (config_ring)
);

bind slice_crossing copy_timing_check #(.BITS($bits(ring_config))) u_copy_timing_check (
    .copy_clk    (clk),
    .rst_n       (rst_n),
    .busy_sync   (busy_synced),
    .config_ring (ring_config)
);

// The ring nodes copy the core's held values at ring edges with their
// synchronized copy of core_busy low.
bind top_ring_node copy_timing_check #(.BITS(6 * 16), .KIND("held_copy")) u_held_copy_check (
    .copy_clk    (ring_clk),
    .rst_n       (ring_rst_n),
    .busy_sync   (core_busy_sync),
    .config_ring ({core_mse, core_status, core_switches})
);

bind slice_ring_node copy_timing_check #(.BITS($bits(core_held)), .KIND("held_copy")) u_held_copy_check (
    .copy_clk    (clk),
    .rst_n       (rst_n),
    .busy_sync   (core_busy_synced),
    .config_ring (core_held)
);
