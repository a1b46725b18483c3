# ============================================================================
# eq_slice_2_2.sdc : equalizer slice of release 2.2, every mode
# ============================================================================

source constraints/eq_slice_2_0.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The slice of release 2.2 reads test_mode, which selects the reset of the
# ring side's request channel. It takes the top's value in each mode, and
# is held low in the layout's mode and the timing views as in the
# functional mode: its one path, the core reset's bypass into the ring
# domain, is timed in the shift mode, where the shift period bounds it.
if {$::sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Core reset into the ring domain
# ----------------------------------------------------------------------------

# From release 2.2 the core reset also clears the ring node's reset
# synchronizer and, through it or straight from the port in test_mode, the
# ring side's request channel. Its assertion is asynchronous. The bound
# holds it within one period of the core clock, as the top bounds its reset
# ports: the functional period, as for every crossing, and in the shift
# mode the 40 ns shift period, in which both clocks are the tester's and
# the reset is a tester input.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks ring_clk]
