# ============================================================================
# hold.tcl : constraints and margins of hold repair
# ============================================================================

# Hold is repaired on the flow's constraints, which leave scan_en and test_mode free so that the
# shift paths are repaired too. The extra margins are set in the repair session only.
proc read_hold_constraints {} {
    global fifo_macro fifo_hold_margin hold_margin port_hold_margin
    read_sdc $::env(HOLD_SDC_FILE)
    set_propagated_clock [all_clocks]

    # Hold into the SRAMs' write pins keeps the FIFO margin in place of the common one, by a larger
    # uncertainty at their clock pins than the 0.05 ns of the constraints.
    set_clock_uncertainty -hold [expr {0.05 + $fifo_hold_margin - $hold_margin}] \
        [get_pins -of_objects [get_cells -filter "ref_name == $fifo_macro" *] -filter "name == A_CLK || name == B_CLK"]

    # Timed flat, the mean arrival that the port budgets count from takes in the slices' registers,
    # which can lie up to 0.15 ns to either side of the top's own, so the core_clk data ports keep
    # a hold margin of their own.
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -min [expr {-$port_hold_margin}] \
        [get_ports {smp* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
    set_output_delay {*}$outside -min [expr {-$port_hold_margin}] \
        [get_ports {sym* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
}
