// ============================================================================
// lockstep_2_0_internal.sv : changed top registers against the frozen RTL
// ============================================================================

// Bound into diveq_top beside the lockstep shadow u_lockstep.u_frozen. The
// register names below are resolved upwards from diveq_top.
//
// Registers behind the new clock gates change a few delta cycles after the
// rising edge, so they are compared at the falling edge. Each value is taken
// with $sampled, so a reset that falls on that edge reaches both designs
// together.
`define LOCKSTEP_INTERNAL_PAIR(name, new_value, old_value) \
    if (compared == 1) begin \
        registers++; \
    end \
    if ($sampled(new_value) !== $sampled(old_value)) begin \
        mismatch(name, $sformatf("'h%h", $sampled(new_value)), $sformatf("'h%h", $sampled(old_value))); \
    end

`define LOCKSTEP_INTERNAL(name) \
    `LOCKSTEP_INTERNAL_PAIR(`"name`", name, u_lockstep.u_frozen.name)

// The frozen RTL registers both MSE differences and the choice between them,
// where release 2.0 chooses before its one register.
`define LOCKSTEP_INTERNAL_CHOICE(mse, p) \
    (u_lockstep.u_frozen.mse.use_own[p] ? u_lockstep.u_frozen.mse.difference_own[p] \
                                        : u_lockstep.u_frozen.mse.difference_decision[p])

`define LOCKSTEP_INTERNAL_DIFFERENCE(mse) \
    `LOCKSTEP_INTERNAL_PAIR(`"mse.difference`", mse.difference, \
                            {`LOCKSTEP_INTERNAL_CHOICE(mse, 1), `LOCKSTEP_INTERNAL_CHOICE(mse, 0)})

module lockstep_2_0_internal (
    input logic core_clk,
    input logic scan_en,
    input logic test_mode
);

    localparam int SHOWN = 20;

    longint unsigned compared;
    longint unsigned outside;
    int unsigned     registers;
    int unsigned     mismatches;
    int unsigned     by_register [string];

    function automatic void mismatch(string name, string new_value, string old_value);
        if (mismatches < SHOWN) begin
            $display("INTERNAL MISMATCH at %0.3f ns, core_clk fall: %s is %s in release 2.0, %s in the frozen RTL",
                     $realtime, name, new_value, old_value);
        end
        mismatches++;
        if (by_register.exists(name)) begin
            by_register[name]++;
        end else begin
            by_register[name] = 1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Comparison at every falling core_clk edge
    // ------------------------------------------------------------------------

    always @(negedge core_clk) begin
        compared++;
        if ($sampled(scan_en) !== 1'b0 || $sampled(test_mode) !== 1'b0) begin
            outside++;
        end

        // Core bridge
        `LOCKSTEP_INTERNAL(u_core_bridge.config_core)
        `LOCKSTEP_INTERNAL(u_core_bridge.config_valid)
        `LOCKSTEP_INTERNAL(u_core_bridge.config_init)
        `LOCKSTEP_INTERNAL(u_core_bridge.age)
        `LOCKSTEP_INTERNAL(u_core_bridge.toggle_late)
        `LOCKSTEP_INTERNAL(u_core_bridge.toggle_seen)
        `LOCKSTEP_INTERNAL(u_core_bridge.command)

        // Feeders
        `LOCKSTEP_INTERNAL(g_feeder[0].u_feeder.pointer)
        `LOCKSTEP_INTERNAL(g_feeder[0].u_feeder.delay_taken)
        `LOCKSTEP_INTERNAL(g_feeder[0].u_feeder.delay_differs)
        `LOCKSTEP_INTERNAL(g_feeder[0].u_feeder.target)
        `LOCKSTEP_INTERNAL(g_feeder[0].u_feeder.pointer_moved)
        `LOCKSTEP_INTERNAL(g_feeder[0].u_feeder.pair_phase)
        `LOCKSTEP_INTERNAL(g_feeder[0].u_feeder.read_enable)
        `LOCKSTEP_INTERNAL(g_feeder[0].u_feeder.read_addr)
        `LOCKSTEP_INTERNAL(g_feeder[1].u_feeder.pointer)
        `LOCKSTEP_INTERNAL(g_feeder[1].u_feeder.delay_taken)
        `LOCKSTEP_INTERNAL(g_feeder[1].u_feeder.delay_differs)
        `LOCKSTEP_INTERNAL(g_feeder[1].u_feeder.target)
        `LOCKSTEP_INTERNAL(g_feeder[1].u_feeder.pointer_moved)
        `LOCKSTEP_INTERNAL(g_feeder[1].u_feeder.pair_phase)
        `LOCKSTEP_INTERNAL(g_feeder[1].u_feeder.read_enable)
        `LOCKSTEP_INTERNAL(g_feeder[1].u_feeder.read_addr)

        // Combiners
        `LOCKSTEP_INTERNAL(g_carrier[0].u_combiner.symbol_active)
        `LOCKSTEP_INTERNAL(g_carrier[0].u_combiner.symbol_fade)
        `LOCKSTEP_INTERNAL(g_carrier[0].u_combiner.symbol_qam)
        `LOCKSTEP_INTERNAL(g_carrier[0].u_combiner.total_valid)
        `LOCKSTEP_INTERNAL(g_carrier[0].u_combiner.total_low)
        `LOCKSTEP_INTERNAL(g_carrier[0].u_combiner.total_low_carry)
        `LOCKSTEP_INTERNAL(g_carrier[0].u_combiner.total_high_sum)
        `LOCKSTEP_INTERNAL(g_carrier[0].u_combiner.total_high_carry)
        `LOCKSTEP_INTERNAL(g_carrier[0].u_combiner.sum_valid)
        `LOCKSTEP_INTERNAL(g_carrier[0].u_combiner.sum_data)
        `LOCKSTEP_INTERNAL(g_carrier[1].u_combiner.symbol_active)
        `LOCKSTEP_INTERNAL(g_carrier[1].u_combiner.symbol_fade)
        `LOCKSTEP_INTERNAL(g_carrier[1].u_combiner.symbol_qam)
        `LOCKSTEP_INTERNAL(g_carrier[1].u_combiner.total_valid)
        `LOCKSTEP_INTERNAL(g_carrier[1].u_combiner.total_low)
        `LOCKSTEP_INTERNAL(g_carrier[1].u_combiner.total_low_carry)
        `LOCKSTEP_INTERNAL(g_carrier[1].u_combiner.total_high_sum)
        `LOCKSTEP_INTERNAL(g_carrier[1].u_combiner.total_high_carry)
        `LOCKSTEP_INTERNAL(g_carrier[1].u_combiner.sum_valid)
        `LOCKSTEP_INTERNAL(g_carrier[1].u_combiner.sum_data)

        // Switch state
        `LOCKSTEP_INTERNAL(u_switch_ctrl.g_carrier[0].role)
        `LOCKSTEP_INTERNAL(u_switch_ctrl.g_carrier[0].k)
        `LOCKSTEP_INTERNAL(u_switch_ctrl.g_carrier[0].faded)
        `LOCKSTEP_INTERNAL(u_switch_ctrl.g_carrier[0].running)
        `LOCKSTEP_INTERNAL(u_switch_ctrl.g_carrier[0].holdoff_count)
        `LOCKSTEP_INTERNAL(u_switch_ctrl.g_carrier[0].swaps)
        `LOCKSTEP_INTERNAL(u_switch_ctrl.g_carrier[1].role)
        `LOCKSTEP_INTERNAL(u_switch_ctrl.g_carrier[1].k)
        `LOCKSTEP_INTERNAL(u_switch_ctrl.g_carrier[1].faded)
        `LOCKSTEP_INTERNAL(u_switch_ctrl.g_carrier[1].running)
        `LOCKSTEP_INTERNAL(u_switch_ctrl.g_carrier[1].holdoff_count)
        `LOCKSTEP_INTERNAL(u_switch_ctrl.g_carrier[1].swaps)

        // MSE
        `LOCKSTEP_INTERNAL_DIFFERENCE(g_mse[0].u_mse)
        `LOCKSTEP_INTERNAL(g_mse[0].u_mse.scale)
        `LOCKSTEP_INTERNAL(g_mse[0].u_mse.error)
        `LOCKSTEP_INTERNAL_DIFFERENCE(g_mse[1].u_mse)
        `LOCKSTEP_INTERNAL(g_mse[1].u_mse.scale)
        `LOCKSTEP_INTERNAL(g_mse[1].u_mse.error)
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    final begin
        string name;

        foreach (by_register[name]) begin
            $display("INTERNAL %s: %0d mismatches", name, by_register[name]);
        end
        $display("INTERNAL core_clk: %0d edges compared, %0d outside functional mode", compared, outside);
        $display("INTERNAL %0d registers, %0d mismatches", registers, mismatches);
        if (mismatches == 0 && compared > 0 && registers > 0) begin
            $display("INTERNAL PASS");
        end else begin
            $display("INTERNAL FAIL");
        end
    end

endmodule

`undef LOCKSTEP_INTERNAL_DIFFERENCE
`undef LOCKSTEP_INTERNAL_CHOICE
`undef LOCKSTEP_INTERNAL
`undef LOCKSTEP_INTERNAL_PAIR

bind diveq_top lockstep_2_0_internal u_lockstep_internal (.*);
