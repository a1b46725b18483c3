# ============================================================================
# report_stage_2_0.tcl : slack, size and wires of one 2.0 slice stage
# ============================================================================

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$::env(STAGE_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Parasitics as far as the stage has wires. The extracted corners stay
# beside the report, for timing against the sign-off's parasitics.
if {[string match 5_1_* $stage]} {
    estimate_parasitics -global_routing
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
    extract_corners [file rootname $::env(STAGE_REPORT)]
} else {
    estimate_parasitics -placement
}
if {![string match 3_* $stage]} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        incr buffers
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set figures [open $::env(STAGE_REPORT) w]
puts $figures [format "%-24s %s" stage $stage]
foreach corner $::env(CORNERS) {
    puts $figures [format "%-24s %9.3f" "setup_wns_${corner}_ns" [worst_slack -max -corner $corner]]
    puts $figures [format "%-24s %9.3f" "setup_tns_${corner}_ns" [total_negative_slack -max -corner $corner]]
    puts $figures [format "%-24s %9.3f" "hold_wns_${corner}_ns" [worst_slack -min -corner $corner]]
    puts $figures [format "%-24s %9.3f" "hold_tns_${corner}_ns" [total_negative_slack -min -corner $corner]]
}
puts $figures [format "%-24s %9d" cells $cells]
puts $figures [format "%-24s %9d" buffers_and_inverters $buffers]
puts $figures [format "%-24s %9.0f" cell_area_um2 [expr {$area / $dbu / $dbu}]]
close $figures

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 3 > [file rootname $::env(STAGE_REPORT)].paths
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 3 \
    >> [file rootname $::env(STAGE_REPORT)].paths
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    >> [file rootname $::env(STAGE_REPORT)].paths
puts [exec cat $::env(STAGE_REPORT)]
