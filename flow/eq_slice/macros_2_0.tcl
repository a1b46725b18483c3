# ============================================================================
# macros_2_0.tcl : SRAM column and its channels, release 2.0
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  $::env(MACRO_HALO)

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set row_height  [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# The nearest row edge at or below y
proc row_below {y bottom height} {
    expr {$bottom + floor(($y - $bottom) / $height + 1e-6) * $height}
}

# ----------------------------------------------------------------------------
# SRAMs and the cells that serve them
# ----------------------------------------------------------------------------

# The SRAMs are found by their cell and stacked in the order of SRAM_ORDER.
set sram_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_CELL)} {
        lappend sram_names [$inst getName]
    }
}
if {[lsort $sram_names] ne [lsort $::env(SRAM_ORDER)]} {
    error "macros: SRAM_ORDER names [lsort $::env(SRAM_ORDER)], the netlist has [lsort $sram_names]"
}
set sram_names $::env(SRAM_ORDER)

set master      [[$block findInst [lindex $sram_names 0]] getMaster]
set sram_width  [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Cells on the SRAM side of a net: the loads of an output, or the driver of
# an input followed back through at most one gate to the registers.
proc sram_side_cells {net depth} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lappend cells $inst
        if {$depth > 0 && ![[$inst getMaster] isSequential]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend cells {*}[sram_side_cells [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $cells
}

# The cells right on a pin also note the pin, to be placed under it.
set served {}
set pin_terms {}
foreach name $sram_names {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    dict lappend served [[$load getInst] getName] $name
                    dict lappend pin_terms [[$load getInst] getName] $iterm
                }
            }
        } else {
            set cells [sram_side_cells $net 1]
            foreach cell $cells {
                dict lappend served [$cell getName] $name
            }
            if {[llength $cells]} {
                dict lappend pin_terms [[lindex $cells 0] getName] $iterm
            }
        }
    }
}

# A cell that serves more than one SRAM stays free for the placer.
set members {}
set member_area {}
foreach name $sram_names {
    dict set members $name {}
    dict set member_area $name 0.0
}
dict for {cell srams} $served {
    set srams [lsort -unique $srams]
    if {[llength $srams] != 1} {
        continue
    }
    set inst [$block findInst $cell]
    set cell_master [$inst getMaster]
    dict lappend members $srams $inst
    dict set member_area $srams [expr {[dict get $member_area $srams] +
        [$cell_master getWidth] * [$cell_master getHeight] / double($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# SRAM column
# ----------------------------------------------------------------------------

# The SRAMs are stacked from the north edge down against the west edge. Under
# each pin edge lie its halo and a channel of at least SRAM_CHANNEL, then the
# halo of the next SRAM. The column ends in one open area in the south-west,
# so that no logic sits between two SRAMs that it can reach only round the
# column.
#
# The region of an SRAM's own cells is the top of its channel, as deep as
# those cells need at the utilization target. The rest of the channel is
# left to the wires from these cells to the east.
set target [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set region_bounds {}
set sram_top [expr {$core_top - $halo}]
foreach name $sram_names {
    set sram_bottom [row_below [expr {$sram_top - $sram_height}] $core_bottom $row_height]
    place_macro -macro_name $name -location [list $core_left $sram_bottom] -orientation $::env(SRAM_ORIENTATION) -exact

    set channel_top    [row_below [expr {$sram_bottom - $halo}] $core_bottom $row_height]
    set channel_bottom [row_below [expr {$channel_top - $::env(SRAM_CHANNEL)}] $core_bottom $row_height]
    if {$channel_bottom < $core_bottom} {
        error "macros: the SRAM column does not fit the core height"
    }

    set rows [expr {max(1, ceil([dict get $member_area $name] / $target / $sram_width / $row_height - 1e-6))}]
    set region_bottom [expr {max($channel_bottom, $channel_top - $rows * $row_height)}]
    set region [odb::dbRegion_create $block channel_$name]
    odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($region_bottom * $dbu)}] \
                              [expr {round(($core_left + $sram_width) * $dbu)}] [expr {round($channel_top * $dbu)}]
    set group [odb::dbGroup_create $region channel_$name]
    foreach inst [dict get $members $name] {
        $group addInst $inst
    }
    puts [format "Channel of %s: %.1f um deep, region of %d cells (%.0f um2) in its top %.1f um" $name \
              [expr {$channel_top - $channel_bottom}] [llength [dict get $members $name]] \
              [dict get $member_area $name] [expr {$channel_top - $region_bottom}]]

    dict set region_bounds $name [list [expr {round($region_bottom * $dbu)}] [expr {round($channel_top * $dbu)}]]

    # With other logic in the rest of the channel, 406 nets had to leave one
    # channel over 221 tracks and global routing failed. A soft blockage keeps
    # the placer out of it and leaves legalization free to use it.
    if {$region_bottom > $channel_bottom} {
        set blockage [odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
                          [expr {round(($core_left + $sram_width) * $dbu)}] [expr {round($region_bottom * $dbu)}]]
        $blockage setSoft
    }
    set sram_top [expr {$channel_bottom - $halo}]
}
puts [format "Open area under the SRAM column: %.1f um" [expr {$sram_top + $halo - $core_bottom}]]

# ----------------------------------------------------------------------------
# Cells that join two channels
# ----------------------------------------------------------------------------

# A cell wired to the cells of two SRAMs (the bank multiplexers of the tap
# stream) was placed between their channels, and its nets then crossed the
# column through the 4.8 um margin at its west end, which overflowed. Such
# cells are held just east of the column, where both channels open, in a
# region spanning the channels that they join.
set group_of {}
dict for {name cells} $members {
    foreach inst $cells {
        dict set group_of [$inst getName] $name
    }
}
proc joined_groups {inst attached} {
    set joined {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {[dict exists $attached $name]} {
                foreach group [dict get $attached $name] {
                    dict set joined $group 1
                }
            }
        }
    }
    return [lsort [dict keys $joined]]
}

set attached {}
dict for {name group} $group_of {
    dict set attached $name [list $group]
}
set candidates {}
foreach inst [$block getInsts] {
    if {![dict exists $group_of [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend candidates $inst
    }
}
set joiners {}
foreach inst $candidates {
    set joined [joined_groups $inst $attached]
    if {[llength $joined] > 1} {
        dict lappend joiners $joined $inst
    }
}

# From release 1.3 on, a cell whose two SRAMs meet one gate further on, as
# the read registers' load gates of release 1.2 do, joins them as well.
# Otherwise the gate that merges them lands between the channels and the
# read data of the lower SRAM go round the column's west end.
if {[info exists ::env(JOINED_DEPTH)] && $::env(JOINED_DEPTH) == 2} {
    set first {}
    foreach inst $candidates {
        set joined [joined_groups $inst $attached]
        if {[llength $joined] == 1} {
            dict set first [$inst getName] $joined
        }
    }
    set taken {}
    dict for {groups cells} $joiners {
        foreach inst $cells {
            dict set taken [$inst getName] 1
        }
    }
    foreach inst $candidates {
        if {[dict exists $taken [$inst getName]] || [dict exists $first [$inst getName]]} {
            continue
        }

        # Flip-flops stay free. The LMS update registers of release 2.0 feed
        # the write gates of two banks and passed this rule, so 45 of them
        # filled the multiplexer regions. Their nets then ran down the
        # column's east edge beside the read data and overflowed Metal2 under
        # the TopMetal1 strap at x = 812.2 um.
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        set joined [joined_groups $inst $first]
        if {[llength $joined] > 1} {
            dict lappend joiners $joined $inst
        }
    }
}

# The regions stand side by side and keep other cells out, so that repair
# buffers of the nets around them do not crowd them.
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set region_left [expr {int(ceil(($core_left + $sram_width + $halo) * $dbu / $site_width)) * $site_width}]
set joined_fill [expr {$::env(JOINED_REGION_FILL) / 100.0}]
set joined_index 0
dict for {srams cells} $joiners {
    set bottom [tcl::mathfunc::min {*}[lmap name $srams { lindex [dict get $region_bounds $name] 0 }]]
    set top    [tcl::mathfunc::max {*}[lmap name $srams { lindex [dict get $region_bounds $name] 1 }]]
    set cell_area 0.0
    set widest 0
    foreach inst $cells {
        set cell_master [$inst getMaster]
        set cell_area [expr {$cell_area + [$cell_master getWidth] * double([$cell_master getHeight])}]
        set widest [expr {max($widest, [$cell_master getWidth])}]
    }
    set width [expr {int(ceil($cell_area / $joined_fill / ($top - $bottom) / $site_width)) * $site_width}]
    set width [expr {max($width, 2 * $widest + 2 * $site_width)}]

    set region [odb::dbRegion_create $block joined_$joined_index]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $region_left $bottom [expr {$region_left + $width}] $top
    set group [odb::dbGroup_create $region joined_$joined_index]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "Joining %s: %d cells east of the column, %.1f um wide" [join $srams " and "] \
              [llength $cells] [expr {$width / double($dbu)}]]
    set region_left [expr {$region_left + $width}]
    incr joined_index
}

# ----------------------------------------------------------------------------
# Cells under their pins
# ----------------------------------------------------------------------------

# Each cell on an SRAM pin is put in the rows of its region as near under
# that pin as the rows allow, and held there. The placer would otherwise pull
# the read registers towards the filter, and an SRAM output has no drive for
# a long wire.
proc nearest_gap {used left right width target site} {
    set best {}
    set start $left
    foreach span [concat $used [list [list $right $right]]] {
        lassign $span span_left span_right
        if {$span_left - $start >= $width} {
            set x [expr {min(max($target, $start), $span_left - $width)}]
            set x [expr {$left + (($x - $left) / $site) * $site}]
            if {$x < $start} {
                incr x $site
            }
            if {$x + $width <= $span_left && ($best eq "" || abs($x - $target) < abs($best - $target))} {
                set best $x
            }
        }
        set start [expr {max($start, $span_right)}]
    }
    return $best
}

dict for {name bounds} $region_bounds {
    lassign $bounds region_bottom region_top
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $region_bottom && [$box yMax] <= $region_top} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lsort -integer -decreasing -index 0 $rows]

    set wanted {}
    foreach inst [dict get $members $name] {
        if {![dict exists $pin_terms [$inst getName]]} {
            continue
        }
        set xs [lmap iterm [dict get $pin_terms [$inst getName]] { lindex [$iterm getAvgXY] 1 }]
        set width [[$inst getMaster] getWidth]
        lappend wanted [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - $width / 2.0)}] $inst]
    }

    set used {}
    set held 0
    foreach entry [lsort -integer -index 0 $wanted] {
        lassign $entry target inst
        set width [[$inst getMaster] getWidth]
        set best {}
        foreach entry_row $rows {
            lassign $entry_row y row
            set box  [$row getBBox]
            set site [[$row getSite] getWidth]
            set taken [expr {[dict exists $used $y] ? [dict get $used $y] : {}}]
            set x [nearest_gap $taken [$box xMin] [$box xMax] $width $target $site]
            if {$x eq ""} {
                continue
            }
            set cost [expr {abs($x - $target) + ($region_top - [$box yMax])}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y $row]
            }
        }
        if {$best eq ""} {
            error "macros: no room under [$inst getName] in the region of $name"
        }
        lassign $best cost x y row
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set taken [expr {[dict exists $used $y] ? [dict get $used $y] : {}}]
        dict set used $y [lsort -integer -index 0 [concat $taken [list [list $x [expr {$x + $width}]]]]]
        incr held
    }
    puts "Under the pins of $name: $held cells held"
}
