# ============================================================================
# route_2_0.tcl : diodes, routing and fill of the 2.0 top
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set_thread_count $threads

source $flow_dir/libraries.tcl
source $flow_dir/lookup.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/hold.tcl
read_db $::env(RESULTS_DIR)/clocked.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/parasitics_2_0.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

proc report_stage {stage file_name} {
    set report [open $file_name a]
    puts $report "== $stage"
    close $report
    report_worst_slack -max -digits 3 >> $file_name
    report_tns -max -digits 3 >> $file_name
    report_worst_slack -min -digits 3 >> $file_name
    report_tns -min -digits 3 >> $file_name
}
set report $::env(RESULTS_DIR)/route_timing.txt
file delete $report

# ----------------------------------------------------------------------------
# Antenna diodes at the slices
# ----------------------------------------------------------------------------

# The router and its checks see the gates inside a slice only through the antenna areas of its
# abstract, and the merged layout can still break the rule there. Every slice input, and every gate
# that a slice drives, gets a diode beside it, placed here and legalized below.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set row_height   [ord::microns_to_dbu 3.78]
set halo         [ord::microns_to_dbu $slice_halo]
set diodes       0

proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master antenna_slice_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}

foreach slice [dict values [macros_by_branch $slice_macro {^u_slice(\d+)$}]] {
    set box [$slice getBBox]
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
                add_diode $net $x [expr {[$box yMin] - $halo - $row_height}]
            } else {
                add_diode $net $x [expr {[$box yMax] + $halo}]
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                add_diode $net {*}[[$load getInst] getLocation]
            }
        }
    }
}
puts "Antenna diodes at the slices: $diodes"
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes its report only when some edge is over capacity, so a
# clean route leaves an empty one. The first route keeps its own.
set congestion $::env(RESULTS_DIR)/congestion.rpt
file delete $::env(RESULTS_DIR)/congestion_first.rpt $congestion
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion_first.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route" $report

# Repair on global routes
global_route -start_incremental
set_max_transition $repair_max_slew [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin -sequence [join $route_setup_moves ,]
read_hold_constraints
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage "global route, repaired" $report

if {![file exists $congestion]} {
    close [open $congestion w]
}

repair_antennas $antenna_cell -ratio_margin 10
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

# Fill cells alone, no decaps, which break the Metal1 rules of the kit.
filler_placement $fill_cells
global_connect

detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt

write_db      $::env(RESULTS_DIR)/detailed.odb
write_def     $::env(RESULTS_DIR)/detailed.def
write_verilog $::env(RESULTS_DIR)/detailed.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_corners $::env(RESULTS_DIR)/detailed.spef
report_stage "detailed route, extracted" $report

# Worst slack by corner
set corner_report [open $::env(RESULTS_DIR)/route_corners.txt w]
foreach corner $corners {
    foreach {check side} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
        puts $corner_report [format "%-5s %-6s %7.3f  %s" $corner $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $corner_report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_arrivals $::env(RESULTS_DIR)/route_clock_arrivals.txt
report_design_area >> $report
