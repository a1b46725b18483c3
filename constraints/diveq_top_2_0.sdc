# ============================================================================
# diveq_top_2_0.sdc : top-level constraints of release 2.0, every mode
# ============================================================================

# The mode files set sdc_mode to func or shift. Read alone, this file gives
# the flow's constraints: functional clocks with scan_en and test_mode left
# free, so that the shift paths get hold repair too.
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

# The timing views of the top leave uncertainty, derates, drivers and loads
# to the chip, as those of the slice do.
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

if {$::sdc_mode eq "func"} {
    # Functional mode: scan flip-flops take their data inputs, clock gates
    # follow their enables and the resets pass their synchronizers.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]

    # The north slices take scan_en through the feedthroughs of the slice
    # below, whose timing view carries no constant across, so their pins
    # get the port's value here.
    set_case_analysis 0 [get_pins {u_slice1/scan_en u_slice3/scan_en}]
} elseif {$::sdc_mode eq "shift"} {
    # Shift mode: scan flip-flops take their scan inputs, clock gates are
    # held open and the reset ports drive the flip-flops directly.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]

    # The north slices' scan_en, as in the functional mode.
    set_case_analysis 1 [get_pins {u_slice1/scan_en u_slice3/scan_en}]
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

# In shift mode every port has 20 ns on the outside.
if {$::sdc_mode eq "shift"} {
    set west_budget 20.0
    set east_budget 20.0
} else {
    set west_budget 3.0
    set east_budget 3.4
}

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

# West sample inputs
set samples [get_ports {smp*_data[*] smp*_valid}]
set_input_delay {*}$core_reference -max $west_budget $samples
set_input_delay {*}$core_reference -min 0.0          $samples

# East soft-symbol outputs
set symbols [get_ports {sym*_data[*] sym*_valid}]
set_output_delay {*}$core_reference -max $east_budget $symbols
set_output_delay {*}$core_reference -min 0.0          $symbols

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_reference -max 20.0 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0  $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_reference -max 20.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0  $ring_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 3 run on core_clk and chain 4 on ring_clk, with half the
# period of their clock on each side.
set core_half [expr {$core_period / 2.0}]
set ring_half [expr {$ring_period / 2.0}]

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$core_reference -max $core_half $core_scan_in
set_input_delay  {*}$core_reference -min 0.0        $core_scan_in
set_output_delay {*}$core_reference -max $core_half $core_scan_out
set_output_delay {*}$core_reference -min 0.0        $core_scan_out

set_input_delay  {*}$ring_reference -max $ring_half [get_ports {scan_in[4]}]
set_input_delay  {*}$ring_reference -min 0.0        [get_ports {scan_in[4]}]
set_output_delay {*}$ring_reference -max $ring_half [get_ports {scan_out[4]}]
set_output_delay {*}$ring_reference -min 0.0        [get_ports {scan_out[4]}]

# scan_en and test_mode come with the core_clk chains. Where they reach
# ring_clk registers the crossing bound below applies.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -max $core_half $test_controls
set_input_delay {*}$core_reference -min 0.0        $test_controls

# ----------------------------------------------------------------------------
# Deskew FIFO reads
# ----------------------------------------------------------------------------

# The FIFO macro's read data come 6.89 ns after B_CLK at the slow corner with
# the late derate, more than a period, so they are timed over two cycles.
# This holds only because port B never reads in two cycles running and the
# read register loads on the second edge after the read edge and on no
# other. The bench asserts both rules on every FIFO in every run
# (Verification Plan, section 13.3). Hold stays at the
# launch edge.
set fifo_read_clocks    [get_pins {u_fifo*.u_macro/B_CLK}]
set fifo_read_registers [get_cells {g_fifo*.u_read.later*}]
set_multicycle_path 2 -setup -from $fifo_read_clocks -to $fifo_read_registers
set_multicycle_path 1 -hold  -from $fifo_read_clocks -to $fifo_read_registers

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The zero delays only tie the reset ports to their clocks. The bounds below
# take the place of the clocked checks.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# Both resets are asserted asynchronously. In operation they reach only the
# clear pins of their synchronizers, and in test_mode every flip-flop of
# their domain. The bound holds the assertion within one period of the
# domain's clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]

# An asynchronous input has no hold relation with any clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Every transfer between core_clk and ring_clk passes a two-stage
# synchronizer or is held data qualified by a synchronized flag. The bound
# keeps the bits of a held word within one functional core_clk period of
# each other.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
