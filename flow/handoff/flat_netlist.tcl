# ============================================================================
# flat_netlist.tcl : flat netlist read as integration reads it
# ============================================================================

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design diveq_top

# A slice that the netlist lacks would be linked as an empty box.
set instances $::env(HANDOFF_INSTANCES)
foreach instance $instances {
    if {[llength [get_cells -quiet $instance/*]] == 0} {
        error "handoff: $instance has no cells in the flat netlist"
    }
}

# The slice's parasitics are read once for each instance.
read_spef $::env(HANDOFF_TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(HANDOFF_SLICE_SPEF)
}
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A pin that the constraints name but the flat design lacks is only a warning
# when read, so each one is looked up.
set channel [open $::env(HANDOFF_SDC)]
set text [read $channel]
close $channel
set absent {}
foreach {match name} [regexp -all -inline {get_pins \{([^\}]+)\}} $text] {
    if {[llength [get_pins -quiet $name]] == 0} {
        lappend absent $name
    }
}
if {[llength $absent]} {
    error "handoff: [llength $absent] pins of the constraints are missing from the flat design, first [lindex $absent 0]"
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

puts [format "flat %s: %d slices, setup slack %.3f ns, hold slack %.3f ns" \
          [file tail $::env(HANDOFF_SDC)] [llength $instances] [sta::worst_slack -max] [sta::worst_slack -min]]
