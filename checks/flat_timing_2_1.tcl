# ============================================================================
# flat_timing_2_1.tcl : flat timing on the hand-off files
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slices $::env(FLAT_SLICES)
set sdc    $::env(FLAT_SDC)
set report $::env(FLAT_REPORT)

set insertion_limit 5.1
set skew_limit      0.8

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(FLAT_NETLIST)
link_design diveq_top

# A slice that the flat netlist lacks would be linked as an empty box.
foreach instance $slices {
    if {[llength [get_cells -quiet $instance/*]] == 0} {
        puts "FLAT TIMING FAIL: $instance has no cells in $::env(FLAT_NETLIST)"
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

set channel [open $sdc]
set text [read $channel]
close $channel

# The project's constraints choose each port delay's reference pin when they
# are read, from the registers of the design that they are read on. On the
# flat design that is a slice register, later in the tree than the top's
# register that the hand-off names, so only written constraints are taken.
set faults {}
if {[regexp -line {^\s*source\s.*$} $text line]} {
    lappend faults "the constraints read another file ($line), so they are not the written ones"
}

set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {[llength $references] == 0} {
    lappend faults "no port delay names a reference pin"
}

# A name that the flat design lacks is only a warning when read.
set absent {}
foreach {match kind name} [regexp -all -inline {get_(pins|cells) \{([^\}]+)\}} $text] {
    if {[llength [get_$kind -quiet $name]] == 0} {
        lappend absent $name
    }
}
if {[llength $absent]} {
    lappend faults "[llength $absent] names of the constraints are missing from the flat design, first [lindex $absent 0]"
}

if {[llength $faults]} {
    puts "FLAT TIMING FAIL: [join $faults {, }]"
    exit 1
}

read_sdc $sdc

# The written constraints propagate every clock themselves.
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        lappend faults "clock [get_name $clock] is ideal"
    }
}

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

# Late arrivals of the rising edge at every flip-flop and SRAM of both
# levels. The skew is their whole spread.
set flops     0
set srams     0
set latest    ""
set earliest  ""
set unclocked {}
foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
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
puts "Flat timing of the hand-off with [llength $slices] slices, mode $mode, corner $corner"
puts "Constraints: $sdc"
puts [format "  setup   worst slack %8.3f ns   total %10.3f ns" $setup_slack $setup_total]
puts [format "  hold    worst slack %8.3f ns   total %10.3f ns" $hold_slack $hold_total]

foreach reference $references {
    regexp {\{([^\}]+)\}} $reference match name
    set pin [get_pins $name]
    puts [format "  reference pin    %s, late %.3f ns, early %.3f ns" $name \
              [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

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
