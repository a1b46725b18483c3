# ============================================================================
# place_2_0.tcl : global and detailed placement of the 2.0 top
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set_thread_count $threads

source $flow_dir/libraries.tcl
source $flow_dir/lookup.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/parasitics_2_0.tcl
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

# Sample stations
# Each branch's station stands halfway between the west port region and the
# write port of its FIFO, in the rows along the clock trunk. Left free, the
# placer packed them at the port region, which left the strip above FIFO 0
# without the ungated registers that a spare island needs for its
# flip-flops.
set fifo_top [expr {[[fifo_box 0] yMax] + [ord::microns_to_dbu $fifo_halo_pins]}]
set trunk_y  [expr {($fifo_top + $strip_top) / 2}]
set half_x   [ord::microns_to_dbu [expr {$station_region_width / 2.0}]]
set half_y   [ord::microns_to_dbu [expr {$station_region_height / 2.0}]]
dict for {branch fifo} [macros_by_branch $fifo_macro {u_fifo(\d+)}] {
    set write_port [[$fifo findITerm A_CLK] getBBox]
    set x [expr {([$core xMin] + [ord::microns_to_dbu $port_region_width] + [$write_port xMin]) / 2}]
    set region [odb::dbRegion_create $block station$branch]
    odb::dbBox_create $region [expr {$x - $half_x}] [expr {$trunk_y - $half_y}] [expr {$x + $half_x}] \
        [expr {min($trunk_y + $half_y, $strip_top)}]
    set group [odb::dbGroup_create $region station$branch]
    foreach inst [$block getInsts] {
        if {[string match u_station$branch.* [$inst getName]]} {
            $group addInst $inst
        }
    }
    puts "Station $branch: [llength [$group getInsts]] registers at x [ord::dbu_to_microns $x] um"
}

# Rows under the slice pins
# The decision, ring and sample buses meet the south slices in a field of
# pins along their south edge, and the wires that run along the field to
# reach them overflowed the top rows of the strip in each 2.0 layout. Those rows
# are kept free of cells under each field, so that pin access takes none of
# their tracks.
set field_depth [expr {$pin_field_rows * [ord::microns_to_dbu 3.78]}]
foreach branch {0 2} {
    set slice [dict get [macros_by_branch $slice_macro {^u_slice(\d+)$}] $branch]
    set box   [$slice getBBox]
    set x1    [$box xMax]
    set x2    [$box xMin]
    foreach iterm [$slice getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] - [$box yMin] < [ord::microns_to_dbu 5.0]} {
            set x1 [expr {min($x1, [$pin xMin])}]
            set x2 [expr {max($x2, [$pin xMax])}]
        }
    }
    odb::dbBlockage_create $block $x1 [expr {$strip_top - $field_depth}] $x2 $strip_top
    puts "Pin field of u_slice$branch: x [ord::dbu_to_microns $x1] to [ord::dbu_to_microns $x2] um kept free"
}

# Pair gap corners
# The spare island of the gap between the FIFO pairs stands at its centre,
# at half the strip's height, so the gap's two bottom corners lie about 20 um
# beyond the plan's reach. They are kept free of cells.
set gap_west [expr {[[fifo_box 1] xMax] + [ord::microns_to_dbu $fifo_halo_side]}]
set gap_east [expr {[[fifo_box 2] xMin] - [ord::microns_to_dbu $fifo_halo_side]}]
set corner   [ord::microns_to_dbu $gap_corner_keepout]
odb::dbBlockage_create $block $gap_west [$core yMin] [expr {$gap_west + $corner}] [expr {[$core yMin] + $corner}]
odb::dbBlockage_create $block [expr {$gap_east - $corner}] [$core yMin] $gap_east [expr {[$core yMin] + $corner}]

# Pin corners at the gap
# FIFO 1's east edge lies 3.9 um into a gcell column, which keeps 7 vertical
# tracks beside it, and the tie cells of its last pins stood on the halo's
# edge under the pin corner and ran up that column. The side of each FIFO at
# the gap is kept free one gcell wide, down to the pin halo's depth.
set side  [ord::microns_to_dbu $gap_side_keepout]
set depth [ord::microns_to_dbu $fifo_halo_pins]
odb::dbBlockage_create $block $gap_west [expr {[[fifo_box 1] yMax] - $depth}] [expr {$gap_west + $side}] [[fifo_box 1] yMax]
odb::dbBlockage_create $block [expr {$gap_east - $side}] [expr {[[fifo_box 2] yMax] - $depth}] $gap_east [[fifo_box 2] yMax]

# Global placement. The placer swells cells until the global route's
# demand meets this share of capacity; settings that set
# place_route_target aim below the default of 1.0.
set place_routability {}
if {[info exists place_route_target]} {
    set place_routability [list -routability_target_rc_metric $place_route_target]
}
global_placement -timing_driven -routability_driven -density $place_density {*}$place_routability

# Spare islands, from release 1.3 on, ahead of the chains that take their
# flip-flops
if {[info exists ::env(SPARE_PLAN)]} {
    source $flow_dir/../common/spares.tcl
}

# Scan chains by location, then placement again for the new nets
source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density {*}$place_routability

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
set_max_transition $repair_max_slew [current_design]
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
