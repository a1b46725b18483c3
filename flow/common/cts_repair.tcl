# ============================================================================
# cts_repair.tcl : constraints read again, then repair after the tree
# ============================================================================

# The port delays count from the mean clock arrival at the registers, which
# the constraints can only find once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Before repair after the tree:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Spare flip-flops stay free until the tree has taken them, and then are
# held, so that repair gives them no other drive.
if {[info exists ::env(SPARE_PLAN)]} {
    set_dont_touch [get_cells spare_i*_ff_*]
}

repair_timing_helper

# Power recovery, where the settings ask for it: cells off the critical
# paths are sized down while every path keeps the given setup slack.
if {[info exists ::env(RECOVER_POWER_PERCENT)]} {
    repair_timing -recover_power $::env(RECOVER_POWER_PERCENT) -setup_margin $::env(RECOVER_POWER_MARGIN)
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair after the tree:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_skew
