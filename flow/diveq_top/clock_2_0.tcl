# ============================================================================
# clock_2_0.tcl : clock trunk, trees and repair of the 2.0 top
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set_thread_count $threads

source $flow_dir/libraries.tcl
source $flow_dir/lookup.tcl
read_db $::env(RESULTS_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/parasitics_2_0.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------------

# The trunk runs north from the core_clk pin past the west end of the FIFO row, then east above
# the FIFOs to a root under the vertical channel. The tree builder would place its root at the
# centre of all sinks instead, which lies among the slices.
proc place_buffer {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set site [ord::microns_to_dbu 0.48]
    set row  [ord::microns_to_dbu 3.78]
    $inst setLocation [expr {$x / $site * $site}] [expr {$y / $row * $row}]
    $inst setPlacementStatus PLACED
    return $inst
}

set port      [$block findBTerm core_clk]
set pin_box   [$port getBBox]
set core      [$block getCoreArea]
set fifo_top  [expr {[[fifo_box 0] yMax] + [ord::microns_to_dbu $fifo_halo_pins]}]
set strip_top [expr {[[slice_box 0] yMin] - [ord::microns_to_dbu $slice_halo]}]
set trunk_y   [expr {($fifo_top + $strip_top) / 2}]
set trunk_x   [expr {[$core xMin] + [ord::microns_to_dbu 4.0]}]
set root_x    [expr {([[slice_box 0] xMax] + [[slice_box 2] xMin]) / 2}]
set step      [ord::microns_to_dbu $clock_trunk_step]

set points [list [list $trunk_x [$pin_box yMin]]]
for {set y [expr {[$pin_box yMin] + $step}]} {$y < $trunk_y} {incr y $step} {
    lappend points [list $trunk_x $y]
}
for {set x $trunk_x} {$x < $root_x - $step / 2} {incr x $step} {
    lappend points [list $x $trunk_y]
}

set clock_net [$port getNet]
set sinks     [$clock_net getITerms]
set net       $clock_net
set index     0
foreach point $points {
    set buffer [place_buffer clock_trunk_buffer_$index $clock_trunk_cell {*}$point]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_trunk_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    incr index
}
set root [place_buffer clock_root_buffer $clock_root_cell $root_x $trunk_y]
[$root findITerm A] connect $net
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
[$root findITerm X] connect $root_net
foreach sink $sinks {
    $sink disconnect
    $sink connect $root_net
}
puts "Clock trunk: $index buffers from the core_clk pin to the root at [ord::dbu_to_microns $root_x] um"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# A net behind a clock gate gets a tree only if it is listed. These trees are built first, so
# that the main tree sees their delay behind each gate and brings the gate forward by it.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
# Left to itself, the tree builder drives the sink clusters and the roots
# of the gated trees with the library's largest buffer. Settings that name
# clock_tree_dont_use keep those cells out of the trees, whose roots then
# take clock_tree_root_cell.
set gated_options {}
set main_root     $clock_root_cell
if {[info exists clock_tree_dont_use]} {
    set_dont_use $clock_tree_dont_use
    set gated_options [list -root_buf $clock_tree_root_cell]
    set main_root     $clock_tree_root_cell
}
if {[llength $gated_nets] > 0} {
    clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_tree_cells -sink_clustering_size $clock_cluster \
        {*}$gated_options
}

# The slices' clock pins are balanced by the insertion delay of their timing views.
clock_tree_synthesis -clk_nets [list clock_root [[[$block findBTerm ring_clk] getNet] getName]] \
    -root_buf $main_root -buf_list $clock_tree_cells -sink_clustering_size $clock_cluster
if {[info exists clock_tree_dont_use]} {
    unset_dont_use $clock_tree_dont_use
}
set_dont_touch [get_cells {clock_trunk_buffer_* clock_root_buffer}]
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

source $flow_dir/clock_report.tcl

# The tree builder balances a slice's pin to the longest insertion delay of its view, and leaves
# the FIFOs up to 0.7 ns ahead of the registers around them. Buffers in front of these pins bring
# the middle of each macro's own range level with the top's registers.
set trim_step 0.025
foreach clock {core_clk ring_clk} {
    lassign [view_insertion $::env(SLICE_SLOW_LIB) $clock] insertion_min insertion_max
    set registers [register_arrivals slow $clock]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]

    set groups {}
    foreach branch {0 1 2 3} {
        lappend groups u_slice$branch [expr {$mean - ($insertion_min + $insertion_max) / 2}] \
            [get_pins u_slice$branch/$clock]
    }
    if {$clock eq "core_clk"} {
        set fifos [get_cells -filter "ref_name == $fifo_macro" *]
        foreach pin [get_pins -of_objects $fifos -filter "name == A_CLK || name == B_CLK"] {
            lappend groups [get_full_name $pin] $mean $pin
        }
    }

    foreach {name target pin} $groups {
        set count 0
        while {[clock_arrival $pin slow $clock] < $target - $trim_step} {
            set label clock_trim_[regsub -all {\W} $name _]
            insert_buffer -buffer_cell $clock_trim_cell -load_pins $pin -buffer_name $label -net_name $label
            estimate_parasitics -placement
            incr count
        }
        puts [format "Clock trim of %s at %s: %d buffers, pin at %.3f ns for %.3f" $name $clock $count \
            [clock_arrival $pin slow $clock] $target]
    }
}
set_dont_touch [get_cells -quiet clock_trim_*]

# The trim nets take the tree's double-spaced rule from the net they split.
# Beside the slices' clock pins they run in the strip's top gcell row, which
# has three horizontal tracks, and there they were the only edges short of
# tracks (run g05). They are a few tens of microns long and take the default
# rule, as the leaf nets do.
foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_trim_* [$net getName]]} {
        $net setNonDefaultRule NULL
    }
}

# Spare flip-flops stay free until the trees have taken them, and then are
# held, so that repair gives them no other drive.
if {[info exists ::env(SPARE_PLAN)]} {
    set_dont_touch [get_cells spare_i*_ff_*]
}
detailed_placement
estimate_parasitics -placement
report_clock_arrivals $::env(RESULTS_DIR)/clock_arrivals.txt

# ----------------------------------------------------------------------------
# Electrical, setup and hold repair
# ----------------------------------------------------------------------------

# Slew and load are repaired here with margins, ahead of global routing. The
# same repair on global routes added about 180 buffers and moved cells in
# the carriers' stretches, where the strip has the fewest free tracks.
set_max_transition $repair_max_slew [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

repair_timing -setup -setup_margin $setup_margin
detailed_placement

source $flow_dir/hold.tcl
read_hold_constraints
estimate_parasitics -placement
repair_timing -hold -hold_margin [expr {$hold_margin + $clock_hold_extra}]
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report $::env(RESULTS_DIR)/clock_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db  $::env(RESULTS_DIR)/clocked.odb
write_def $::env(RESULTS_DIR)/clocked.def
