# ============================================================================
# net_timing.tcl : arrival, slack and place of the nets a patch meets
# ============================================================================

set flow_dir [file normalize $::env(TOP_FLOW_DIR)]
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
if {[llength [info procs extract_corners]]} {
    extract_corners [file rootname $::env(NET_TIMING)].spef
} else {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# Each net is timed at its driver: the latest arrival and the least slack of
# both edges at the slow corner, in the functional mode. A net without a
# timed driver fails the step, so that the patch is never synthesized
# against a guess.
set input [open $::env(NET_LIST)]
set names [lsearch -all -inline -not [split [read $input] \n] {}]
close $input

set output [open $::env(NET_TIMING) w]
puts $output [join {net driver x y arrival slack} \t]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net_timing: net $name is not in the layout"
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "net_timing: net $name has no driving cell"
    }
    set pin [sta::db_to_sta_pin $driver]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20 || abs($arrival) > 1e20} {
        error "net_timing: net $name is not timed"
    }
    lassign [$driver getAvgXY] found x y
    if {!$found} {
        lassign [[$driver getInst] getLocation] x y
    }
    puts $output [join [list $name [[$driver getInst] getName]/[[$driver getMTerm] getName] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
        [format %.3f $arrival] [format %.3f $slack]] \t]
}
close $output
