# ============================================================================
# eq_slice_2_0.sdc : equalizer slice of release 2.0, every mode
# ============================================================================

# The mode files set sdc_mode to func or shift. Read alone, this file gives
# the flow's constraints: functional clocks with scan_en left free, so that
# the shift paths get hold repair too.
if {![info exists ::sdc_mode]} {
    set ::sdc_mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# 150 MHz, rounded down to the picosecond
set func_period 6.666
set ring_period 40.0
if {$::sdc_mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period $func_period
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# The timing views of the slice leave uncertainty, derates, drivers and
# loads to the level that places it, which sets its own.
if {![info exists ::sdc_views]} {
    set ::sdc_views 0
}

if {!$::sdc_views} {
    set_clock_uncertainty -setup 0.25 [all_clocks]
    set_clock_uncertainty -hold  0.05 [all_clocks]

    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late  -cell_delay 1.05
    set_timing_derate -early -net_delay  0.95
    set_timing_derate -late  -net_delay  1.05
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode reaches no register of the slice and takes no case here.
if {$::sdc_mode eq "func"} {
    # Functional mode: every scan flip-flop takes its data input and every
    # clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$::sdc_mode eq "shift"} {
    # Shift mode: every scan flip-flop takes its scan input and every clock
    # gate is held open.
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

if {!$::sdc_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk ring_clk}]
    set_load 0.010 [all_outputs]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

# The budgets of release 1.x stay in nanoseconds, so the top's bus plan
# holds at the shorter period and the slice keeps the rest.
if {$::sdc_mode eq "shift"} {
    set core_budget 20.0
} else {
    set core_budget 3.5
}

# Samples and decisions from the top, and the core reset released by it
set core_inputs [get_ports {smp_valid smp_data[*] dec_valid dec_hold dec_data[*] core_rst_n}]
set_input_delay {*}$core_reference -max $core_budget $core_inputs
set_input_delay {*}$core_reference -min 0.0          $core_inputs

# Filter output to the combiner
set core_outputs [get_ports {eq_valid eq_data[*]}]
set_output_delay {*}$core_reference -max $core_budget $core_outputs
set_output_delay {*}$core_reference -min 0.0          $core_outputs

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------

# Ring words and the ring reset, half the ring period on each side
set ring_half [expr {$ring_period / 2.0}]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_input_delay {*}$ring_reference -max $ring_half $ring_inputs
set_input_delay {*}$ring_reference -min 0.0        $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_reference -max $ring_half $ring_outputs
set_output_delay {*}$ring_reference -min 0.0        $ring_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 3 run on core_clk and chain 4 on ring_clk, with half the
# period of their clock on each side.
set core_half [expr {$core_period / 2.0}]

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$core_reference -max $core_half $core_scan_in
set_input_delay  {*}$core_reference -min 0.0        $core_scan_in
set_output_delay {*}$core_reference -min 0.0        $core_scan_out

# In the functional mode the top times its scan outputs against half the
# period from its own registers, through this slice's scan_out, a south
# slice's feedthrough and the strip. A chain can end 770 um from its pin,
# and that wire took 2.1 ns before the top missed by 0.59 ns, so the flow's
# constraints leave the slice 2.3 ns from the mean clock arrival to these
# pins. The modes of the sign-off keep half the period.
if {$::sdc_mode eq "flow"} {
    set_output_delay {*}$core_reference -max [expr {$core_period - 2.3}] $core_scan_out
} else {
    set_output_delay {*}$core_reference -max $core_half $core_scan_out
}

set_input_delay  {*}$ring_reference -max $ring_half [get_ports {scan_in[4]}]
set_input_delay  {*}$ring_reference -min 0.0        [get_ports {scan_in[4]}]
set_output_delay {*}$ring_reference -max $ring_half [get_ports {scan_out[4]}]
set_output_delay {*}$ring_reference -min 0.0        [get_ports {scan_out[4]}]

# scan_en and test_mode come with the core_clk chains. Where scan_en reaches
# ring_clk registers the crossing bound below applies.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -max $core_half $test_controls
set_input_delay {*}$core_reference -min 0.0        $test_controls

# ----------------------------------------------------------------------------
# Feedthroughs
# ----------------------------------------------------------------------------

# The zero delays only tie the feedthrough ports to a clock. The bound below
# takes the place of the clocked check.
set_input_delay  0.0 -clock core_clk [get_ports ft_*_in*]
set_output_delay 0.0 -clock core_clk [get_ports ft_*_out*]

# A feedthrough is buffers only. Its delay is bounded so that the north
# slice's buses keep their budgets across this slice.
set_max_delay 2.0 -from [get_ports ft_*_in*] -to [get_ports ft_*_out*]

# Hold is checked at the registers of the level that captures, so the
# feedthrough itself needs no hold check.
set_false_path -hold -from [get_ports ft_*_in*] -to [get_ports ft_*_out*]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Every transfer between core_clk and ring_clk passes a two-stage
# synchronizer or is held data qualified by a synchronized flag. The bound
# keeps the bits of a held word within one functional core_clk period of
# each other, in the shift mode too.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
