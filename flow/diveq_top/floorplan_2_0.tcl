# ============================================================================
# floorplan_2_0.tcl : die, slices, FIFOs and rows of the 2.0 top
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set_thread_count $threads

foreach lef $lef_files {
    read_lef $lef
}
source $flow_dir/libraries.tcl
source $flow_dir/lookup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set slice_width  [[$db findMaster $slice_macro] getWidth]
set slice_height [[$db findMaster $slice_macro] getHeight]
set fifo_width   [[$db findMaster $fifo_macro] getWidth]

set channel(x)  [ord::microns_to_dbu $channel_vertical]
set channel(y)  [ord::microns_to_dbu $channel_horizontal]
set halo(slice) [ord::microns_to_dbu $slice_halo]
set halo(pins)  [ord::microns_to_dbu $fifo_halo_pins]
set halo(side)  [ord::microns_to_dbu $fifo_halo_side]
set fifo_height [[$db findMaster $fifo_macro] getHeight]

# Standard-cell area as synthesized
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set core_width [expr {int(ceil((2 * $slice_width + $channel(x)) / double($site_width))) * $site_width}]

# The strip holds the synthesized cells at the target utilization beside the FIFOs and their
# halos, rounded to the nearest whole row, so that the south slices and the FIFOs sit on the row
# grid and the strip stays within one utilization point of the target.
set fifo_footprint [expr {4 * ($fifo_width + 2 * $halo(side)) * ($fifo_height + $halo(pins))}]
set strip_needed   [expr {($cell_area / $strip_utilization + $fifo_footprint) / $core_width + $halo(slice)}]
set strip          [expr {int(round($strip_needed / $row_height)) * $row_height}]

# The band above the north slices is their halo and three whole rows. Row cutting drops a strip
# of two rows between a macro and the core edge, which would leave the feedthrough ties no row.
set north_top   [expr {$strip + 2 * $slice_height + $channel(y) + $halo(slice)}]
set core_rows   [expr {int(ceil($north_top / double($row_height))) + $band_rows}]
set core_height [expr {$core_rows * $row_height}]

# The core's corner snaps to the site grid counted from the die's, so the margin is rounded up to it.
set margin_x    [expr {int(ceil([ord::microns_to_dbu $core_margin] / double($site_width))) * $site_width}]
set margin_y    [expr {int(ceil([ord::microns_to_dbu $core_margin] / double($row_height))) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set core_east   [expr {$margin_x + $core_width}]
set core_north  [expr {$margin_y + $core_height}]

initialize_floorplan -site $site_name \
    -die_area  [lmap v [list 0 0 $die_width $die_height] {ord::dbu_to_microns $v}] \
    -core_area [lmap v [list $margin_x $margin_y $core_east $core_north] {ord::dbu_to_microns $v}]
source $flow_dir/../common/make_tracks.tcl
set_routing_layers -signal $route_layers

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# u_slice0 and u_slice2 sit on the strip, u_slice1 and u_slice3 above them. The east column is
# mirrored so that every slice has its bus pins at the vertical channel.
set south_y [expr {$margin_y + $strip}]
set north_y [expr {$south_y + $slice_height + $channel(y)}]
set west_x  $margin_x
set east_x  [expr {$margin_x + $slice_width + $channel(x)}]

dict for {branch inst} [macros_by_branch $slice_macro {^u_slice(\d+)$}] {
    set x      [expr {$branch < 2 ? $west_x : $east_x}]
    set y      [expr {$branch % 2 ? $north_y : $south_y}]
    set orient [expr {$branch < 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# FIFOs
# ----------------------------------------------------------------------------

# FIFO b lies under the column of branch b, against the south core edge. MX turns its pin edge
# north, towards the logic rows. The outer FIFOs keep the edge gap from their side of the core, and
# the inner ones stand the feeder gap apart from them, so that each carrier's feeder sits between
# its two FIFOs. The gap between the pairs is what remains of the row.
set fifo_pitch [expr {$fifo_width + 2 * $halo(side) + [ord::microns_to_dbu $fifo_feeder_gap]}]
set edge_gap   [ord::microns_to_dbu $fifo_edge_gap]

dict for {branch inst} [macros_by_branch $fifo_macro {u_fifo(\d+)}] {
    if {$branch < 2} {
        set x [expr {$margin_x + $edge_gap + $halo(side) + $branch * $fifo_pitch}]
        set x [expr {$margin_x + int(ceil(($x - $margin_x) / double($site_width))) * $site_width}]
    } else {
        set x [expr {$core_east - $edge_gap - $halo(side) - $fifo_width - (3 - $branch) * $fifo_pitch}]
        set x [expr {$margin_x + ($x - $margin_x) / $site_width * $site_width}]
    }
    place_macro -macro_name [$inst getName] -orientation MX -exact \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $margin_y]]
    $inst setPlacementStatus FIRM
}

set pair_gap [expr {[[fifo_box 2] xMin] - [[fifo_box 1] xMax] - 2 * $halo(side)}]
if {$pair_gap < [ord::microns_to_dbu $fifo_pair_gap_min]} {
    error "floorplan: the gap between the FIFO pairs is [ord::dbu_to_microns $pair_gap] um, under $fifo_pair_gap_min um"
}
set feeder_gap(0) [expr {[[fifo_box 1] xMin] - [[fifo_box 0] xMax] - 2 * $halo(side)}]
set feeder_gap(1) [expr {[[fifo_box 3] xMin] - [[fifo_box 2] xMax] - 2 * $halo(side)}]

# ----------------------------------------------------------------------------
# Halos and rows
# ----------------------------------------------------------------------------

set kept_area(slice) 0
set kept_area(fifo)  0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] \
        $slice_macro {
            set kind slice
            set grow [list $halo(slice) $halo(slice) $halo(slice) $halo(slice)]
        } \
        $fifo_macro {
            set kind fifo
            set grow [list $halo(side) $halo(side) $halo(side) $halo(pins)]
        } \
        default { continue }
    lassign $grow west south east north
    set x1 [expr {max([$box xMin] - $west, $margin_x)}]
    set y1 [expr {max([$box yMin] - $south, $margin_y)}]
    set x2 [expr {min([$box xMax] + $east, $core_east)}]
    set y2 [expr {min([$box yMax] + $north, $core_north)}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    incr kept_area($kind) [expr {($x2 - $x1) * ($y2 - $y1)}]
}

# The kit has no tap or end-cap cells, so cutting the rows is all that this step does. The
# blockages above keep cells out of the FIFOs' pin-side halo.
cut_rows -halo_width_x $slice_halo -halo_width_y $slice_halo

# Soft blockages keep the global placer out of the channels and the band, which take only ties
# and buffers.
set channel_x1 [expr {$west_x + $slice_width + $halo(slice)}]
set channel_x2 [expr {$east_x - $halo(slice)}]
set channel_y1 [expr {$south_y + $slice_height + $halo(slice)}]
set channel_y2 [expr {$north_y - $halo(slice)}]
set strip_top  [expr {$south_y - $halo(slice)}]
set band_y     [expr {$north_y + $slice_height + $halo(slice)}]
foreach {x1 y1 x2 y2} [list \
        $channel_x1 $strip_top  $channel_x2 $channel_y1 \
        $margin_x   $channel_y1 $core_east  $channel_y2 \
        $channel_x1 $channel_y2 $channel_x2 $band_y \
        $margin_x   $band_y     $core_east  $core_north] {
    [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
}

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

# The swap must come before the power grid is built.
source $flow_dir/../common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Port B registers of the feeders
# ----------------------------------------------------------------------------

# The registers that drive port B of a carrier's two FIFOs, its read address and enable, are
# held in the gap between them, so that both FIFOs are reached alike. A region is closed to every
# other cell, so it holds these registers alone: with the whole feeder in it, the gap overflowed
# on Metal2 where the feeder's wires leave it. The group is made after the scan swap, which makes
# every flip-flop anew. Names are matched without their escapes.
set fifo_top [expr {[[fifo_box 0] yMax] + $halo(pins)}]
foreach carrier {0 1} {
    set x1 [expr {[[fifo_box [expr {2 * $carrier}]] xMax] + $halo(side)}]
    set x2 [expr {[[fifo_box [expr {2 * $carrier + 1}]] xMin] - $halo(side)}]
    set region [odb::dbRegion_create $block feeder$carrier]
    odb::dbBox_create $region $x1 $margin_y $x2 $fifo_top
    set group [odb::dbGroup_create $region feeder$carrier]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach register {read_addr read_enable} {
            if {[string match "g_feeder\\\[$carrier\\\].u_feeder.$register*" $name]} {
                $group addInst $inst
            }
        }
    }
    puts "Feeder $carrier: [llength [$group getInsts]] port B registers in x [ord::dbu_to_microns $x1] to [ord::dbu_to_microns $x2] um"
}

# ----------------------------------------------------------------------------
# Pins, ties, grid and routing blockages
# ----------------------------------------------------------------------------

source $flow_dir/pins_2_0.tcl
source $flow_dir/ties.tcl
source $flow_dir/pdn.tcl
source $flow_dir/blockages.tcl

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set core_area  [expr {double($core_width) * $core_height}]
set free_area  [expr {$core_area - $kept_area(slice) - $kept_area(fifo)}]
set strip_area [expr {double($core_width) * ($strip - $halo(slice)) - $kept_area(fifo)}]

set report [open $::env(RESULTS_DIR)/floorplan.txt w]
foreach {name value} [list \
        die_um         "[ord::dbu_to_microns $die_width] x [ord::dbu_to_microns $die_height]" \
        core_um        "[ord::dbu_to_microns $core_width] x [ord::dbu_to_microns $core_height]" \
        margin_um      "[ord::dbu_to_microns $margin_x] x [ord::dbu_to_microns $margin_y]" \
        slice_um       "[ord::dbu_to_microns $slice_width] x [ord::dbu_to_microns $slice_height]" \
        strip_um       [ord::dbu_to_microns $strip] \
        band_um        [ord::dbu_to_microns [expr {$core_north - $north_y - $slice_height}]] \
        pair_gap_um    [ord::dbu_to_microns $pair_gap] \
        feeder_gaps_um "[ord::dbu_to_microns $feeder_gap(0)], [ord::dbu_to_microns $feeder_gap(1)]" \
        fifo_x_um      [join [lmap branch {0 1 2 3} {ord::dbu_to_microns [[fifo_box $branch] xMin]}] {, }] \
        ratio          [format %.3f [expr {double($die_width) / $die_height}]] \
        core_mm2       [format %.4f [expr {$core_area / 1e12}]] \
        free_mm2       [format %.4f [expr {$free_area / 1e12}]] \
        strip_free_mm2 [format %.4f [expr {$strip_area / 1e12}]] \
        cell_mm2       [format %.4f [expr {$cell_area / 1e12}]] \
        utilization    [format %.1f [expr {100.0 * $cell_area / $free_area}]] \
        strip_use      [format %.1f [expr {100.0 * $cell_area / $strip_area}]]] {
    puts $report [format "%-15s %s" $name $value]
}
close $report

write_db  $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
