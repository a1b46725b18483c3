# ============================================================================
# eco_2_0.tcl : hold repair of the routed 2.0 top
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set_thread_count $threads

source $flow_dir/libraries.tcl
source $flow_dir/lookup.tcl
source $flow_dir/clock_report.tcl
read_db $::env(RESULTS_DIR)/detailed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/parasitics_2_0.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

proc worst_paths {file_name side corner count} {
    set report [open $file_name a]
    foreach path [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count $count] {
        puts $report [format "%-5s %-4s %7.3f  %s" $corner $side [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
    close $report
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# The flow's extraction reads hold within a few picoseconds of the sign-off
# (run g04), so the endpoints left under the ECO margin are found on it. The
# hold constraints leave scan_en and test_mode free, as the sign-off's two
# modes together do, without the extra margins of the earlier repairs.
extract_corners $::env(RESULTS_DIR)/detailed.spef
read_sdc $::env(HOLD_SDC_FILE)
set_propagated_clock [all_clocks]
set report $::env(RESULTS_DIR)/eco_endpoints.txt
file delete $report
worst_paths $report min fast 20

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Every cell of the routed top stays where it is. Only the new buffers are
# placed, in the room that the fill cells leave.
remove_fillers
set routed_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend routed_cells $inst
    }
}

global_route -start_incremental

# The repair's own hold loop spread about 300 delay cells over the nets
# round eight endpoints that lacked a few picoseconds. Each endpoint under
# the margin takes one delay cell at its pin instead, and its slack is read
# again, up to three cells an endpoint.
set eco_cells 0
for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 100 \
                      -slack_max $eco_hold_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port] ||
            [get_property [get_property $pin instance] ref_name] in [list $slice_macro $fifo_macro]} {
            puts "ECO: [get_full_name $pin] is a port or macro pin, left to the route's repair"
            continue
        }

        # A spare flip-flop is held do-not-touch, and the buffer insert stops on
        # it, so its scan input keeps the hold slack that the route left.
        if {[[sta::sta_to_db_inst [get_property $pin instance]] isDoNotTouch]} {
            puts "ECO: [get_full_name $pin] is on a do-not-touch cell, left as routed"
            continue
        }
        lappend pins $pin
    }
    if {![llength $pins]} {
        break
    }
    foreach pin $pins {
        set name eco_hold_$eco_cells
        insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name $name -net_name $name
        puts [format "ECO: %s before %s" $name [get_full_name $pin]]
        incr eco_cells
    }
    detailed_placement
}
check_placement -verbose

# The nets of the new cells, and the nets that they split, lose their wires
# and are routed again.
foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "ECO hold buffers: $eco_cells"
global_route -end_incremental

foreach inst $routed_cells {
    $inst setPlacementStatus PLACED
}

filler_placement $fill_cells
global_connect
detailed_route -output_drc $::env(RESULTS_DIR)/eco_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/eco_antenna.rpt

write_db      $::env(RESULTS_DIR)/routed.odb
write_def     $::env(RESULTS_DIR)/routed.def
write_verilog $::env(RESULTS_DIR)/routed.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_corners $::env(RESULTS_DIR)/routed.spef
set corner_report [open $::env(RESULTS_DIR)/eco_corners.txt w]
foreach corner $corners {
    foreach {check side} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
        puts $corner_report [format "%-5s %-6s %7.3f  %s" $corner $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $corner_report
