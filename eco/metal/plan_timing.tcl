# ============================================================================
# plan_timing.tcl : timing of a planned patch on its chosen spares
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file normalize $::env(TOP_FLOW_DIR)]
source $flow_dir/config.tcl
source $flow_dir/libraries.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(START_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# A later release may set the sign-off's parasitics in place of the
# platform's, with a procedure that extracts each corner as the sign-off does.
if {[info exists ::env(PARASITICS_SCRIPT)]} {
    source $::env(PARASITICS_SCRIPT)
}

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set summary $results/plan_summary.txt
file delete $summary
set max_fanout 8
set tie_max_loads [exec python3 -c {
import json, sys
print(json.load(open(sys.argv[1]))["tie"]["max_loads"])
} $::env(SPARE_PLAN)]

proc note {text} {
    global summary
    puts $text
    set file [open $summary a]
    puts $file $text
    close $file
}

# ----------------------------------------------------------------------------
# Start and plan, both on wires estimated from placement
# ----------------------------------------------------------------------------

# The plan has no routes yet, so both sides are timed on wires estimated
# from the cells' places, and the change shows as the difference between
# them at the same endpoints.
proc endpoint_slacks {} {
    set slacks [dict create]
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            dict set slacks [get_full_name $pin] $slack
        }
    }
    return $slacks
}

estimate_parasitics -placement
set start_slacks [endpoint_slacks]
with_output_to_variable start_worst { report_worst_slack -max -digits 3 }
note "Start, placement wires: [string trim $start_worst]"

source [file join $script_dir patch_nets.tcl]

estimate_parasitics -placement
set plan_slacks [endpoint_slacks]
with_output_to_variable plan_worst { report_worst_slack -max -digits 3 }
note "Plan, placement wires: [string trim $plan_worst]"

# ----------------------------------------------------------------------------
# Endpoints that the patch moved
# ----------------------------------------------------------------------------

# Every endpoint whose slack the patch changed by more than 5 ps, worst
# first, with its slack before and after.
set moved {}
dict for {name slack} $plan_slacks {
    set before [expr {[dict exists $start_slacks $name] ? [dict get $start_slacks $name] : "-"}]
    if {$before eq "-" || abs($slack - $before) > 0.005} {
        lappend moved [list $name $before $slack]
    }
}
set moved [lsort -real -index 2 $moved]
set file [open $results/plan_endpoints.tsv w]
puts $file [join {endpoint start plan} \t]
foreach entry $moved {
    lassign $entry name before after
    puts $file [join [list $name $before [format %.3f $after]] \t]
}
close $file
note "Endpoints whose slack the patch moved: [llength $moved]"
set tight 0
foreach entry $moved {
    if {[lindex $entry 2] < 0.5} {
        incr tight
    }
}
note "Of those, under 0.5 ns: $tight"
if {[llength $moved]} {
    lassign [lindex $moved 0] name before after
    note "Worst moved endpoint: $name, $before ns before, [format %.3f $after] ns planned"
    report_checks -path_delay max -to [get_pins $name] -fields {slew cap fanout} -digits 3 \
        > $results/plan_worst_path.txt
}
