# ============================================================================
# place.tcl : global and detailed placement of the top
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set_thread_count $threads

source $flow_dir/libraries.tcl
source $flow_dir/lookup.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Port registers
# The placer pulls some port registers towards their loads at the far end of the strip, so the
# west and east ones are held in a region along their own edge of the strip.
set block     [ord::get_db_block]
set core      [$block getCoreArea]
set strip_top [expr {[[slice_box 0] yMin] - [ord::microns_to_dbu $slice_halo]}]
set width     [ord::microns_to_dbu $port_region_width]
foreach {side prefix x1 x2} [list \
        west u_west [$core xMin] [expr {[$core xMin] + $width}] \
        east u_east [expr {[$core xMax] - $width}] [$core xMax]] {
    set region [odb::dbRegion_create $block ${side}_ports]
    odb::dbBox_create $region $x1 [$core yMin] $x2 $strip_top
    set group [odb::dbGroup_create $region ${side}_ports]
    foreach inst [$block getInsts] {
        if {[string match $prefix* [$inst getName]]} {
            $group addInst $inst
        }
    }
}

# Core reset root
# The core reset synchronizer drives the four slices' reset pins at the centre and every
# core_clk flip-flop of the strip, and these paths are timed. Near its west port it left the
# north slices' reset 3.7 ns of repeaters from the synchronizer, so it is held at the centre of
# the strip, under the vertical channel, as the ring reset synchronizer already is.
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set half   [ord::microns_to_dbu [expr {$reset_region_width / 2.0}]]
set region [odb::dbRegion_create $block core_reset_root]
odb::dbBox_create $region [expr {$centre - $half}] [$core yMin] [expr {$centre + $half}] $strip_top
set group [odb::dbGroup_create $region core_reset_root]
foreach inst [$block getInsts] {
    if {[string match u_core_reset.* [$inst getName]]} {
        $group addInst $inst
    }
}

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Spare islands, from release 1.3 on, ahead of the chains that take their
# flip-flops
if {[info exists ::env(SPARE_PLAN)]} {
    source $flow_dir/../common/spares.tcl
}

# Scan chains by location, then placement again for the new nets
source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
report_worst_slack -max -digits 3
report_tns -digits 3

# Setup repair ahead of the clock tree
repair_timing -setup

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set report $::env(RESULTS_DIR)/place_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db  $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/placed.v
