# ============================================================================
# flat_timing.tcl : flat timing of the top with its slices
# ============================================================================

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set slices     $::env(FLAT_SLICES)
set report     $::env(FLAT_REPORT)

set insertion_limit 5.1
set skew_limit      0.8

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design diveq_top

# A slice that is missing from the netlists would be linked as an empty box.
foreach instance $slices {
    if {[llength [get_cells -quiet $instance/*]] == 0} {
        puts "FLAT TIMING FAIL: $instance has no cells, so the slice netlist was not linked"
        exit 1
    }
}

# The slice's parasitics are read once for each instance.
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $slices {
    read_spef -path $instance $::env(FLAT_SLICE_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total  [sta::total_negative_slack -min]

sta::redirect_file_begin $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded
sta::redirect_file_end

# ----------------------------------------------------------------------------
# core_clk insertion delay and skew
# ----------------------------------------------------------------------------

# The clock pins of the flip-flops and SRAMs of core_clk, in both levels.
# The late arrival of the rising edge is the insertion delay. Skew is taken
# as the spread of these arrivals over all sinks, which is stricter than the
# skew between related registers.
set sinks [all_registers -clock_pins -rise_clock core_clk -edge_triggered]

set flops     0
set srams     0
set latest    ""
set earliest  ""
set unclocked {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
        incr srams
    } else {
        incr flops
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

puts ""
puts "Flat timing of diveq_top with [llength $slices] slices, mode $mode, corner $corner"
if {$parasitics eq "estimated"} {
    puts "Parasitics: ESTIMATES from the cell placement, not extracted, so every figure below is an estimate"
} else {
    puts "Parasitics: extracted"
}
puts [format "  setup   worst slack %8.3f ns   total %10.3f ns" $setup_slack $setup_total]
puts [format "  hold    worst slack %8.3f ns   total %10.3f ns" $hold_slack $hold_total]

set faults {}
foreach {check slack} [list setup $setup_slack hold $hold_slack] {
    if {abs($slack) > 1e20} {
        lappend faults "no $check path was timed"
    } elseif {$slack < 0} {
        lappend faults [format "%s slack %.3f ns" $check $slack]
    }
}

if {$latest eq ""} {
    lappend faults "no clock pin of core_clk has an arrival"
} else {
    set insertion [lindex $latest 0]
    set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts "  core_clk sinks   $flops flip-flops and $srams SRAM clock pins"
    puts [format "  insertion delay  %.3f to %.3f ns, limit %.1f ns" [lindex $earliest 0] $insertion $insertion_limit]
    puts "    latest at   [lindex $latest 1]"
    puts "    earliest at [lindex $earliest 1]"
    puts [format "  skew             %.3f ns, limit %.1f ns" $skew $skew_limit]
    if {$insertion > $insertion_limit} {
        lappend faults [format "insertion delay %.3f ns" $insertion]
    }
    if {$skew > $skew_limit} {
        lappend faults [format "skew %.3f ns" $skew]
    }
}
if {[llength $unclocked]} {
    lappend faults "[llength $unclocked] clock pins without a core_clk arrival, first [lindex $unclocked 0]"
}
if {$srams == 0} {
    lappend faults "no SRAM clock pin found"
}

if {[llength $faults]} {
    puts "FLAT TIMING FAIL: [join $faults {, }]"
    exit 1
}
puts "FLAT TIMING PASS"
