# ============================================================================
# spread.tcl : LMS update registers placed in the SRAM channels
# ============================================================================

source [file join [file dirname [info script]] macros.tcl]

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set target   [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]

proc cell_area {inst dbu} {
    set master [$inst getMaster]
    expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

# ----------------------------------------------------------------------------
# Registers assigned to the channels
# ----------------------------------------------------------------------------

# SPREAD_CHANNEL_CELLS holds pairs of SRAM=prefix. The registers whose names
# start with the prefix go to the channel under that SRAM, together with the
# gates whose every load is already in that group.
set grouped {}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
        dict set grouped [$inst getName] 1
    }
}

foreach pair $::env(SPREAD_CHANNEL_CELLS) {
    lassign [split $pair =] sram prefix
    set group [$block findGroup channel_$sram]
    if {$group eq "NULL"} {
        error "spread: no channel group under $sram"
    }

    # Names in the database keep the escapes of their brackets.
    set members {}
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string first $prefix $plain] == 0 && ![dict exists $grouped [$inst getName]]} {
            dict set members [$inst getName] $inst
        }
    }
    if {![dict size $members]} {
        error "spread: no register matches $prefix"
    }
    set registers [dict size $members]

    # Fan-in cone, taken back as long as a gate drives nothing outside it
    set frontier [dict values $members]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach input [$inst getITerms] {
                set net [$input getNet]
                if {![$input isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach source [$net getITerms] {
                    if {![$source isOutputSignal]} {
                        continue
                    }
                    set driver [$source getInst]
                    set name [$driver getName]
                    if {[dict exists $members $name] || [dict exists $grouped $name] ||
                        [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} {
                        continue
                    }
                    set owned 1
                    foreach output [$driver getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                            continue
                        }
                        foreach load [[$output getNet] getITerms] {
                            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                                set owned 0
                            }
                        }
                        if {[llength [[$output getNet] getBTerms]]} {
                            set owned 0
                        }
                    }
                    if {$owned} {
                        dict set members $name $driver
                        lappend next $driver
                    }
                }
            }
        }
        set frontier $next
    }

    set area 0.0
    dict for {name inst} $members {
        $group addInst $inst
        dict set grouped $name 1
        set area [expr {$area + [cell_area $inst $dbu]}]
    }
    puts [format "Channel of %s takes %s: %d registers and %d gates, %.0f um2" $sram $prefix \
              $registers [expr {[dict size $members] - $registers}] $area]
}

# ----------------------------------------------------------------------------
# Channel regions resized
# ----------------------------------------------------------------------------

# Each region grows down into its channel floor until its members fill it at
# the utilization target. The floor below stays a soft blockage, because
# legalization keeps every cell outside a group out of the regions, and the
# clock, reset, scan and hold buffers of the channel registers need room
# there. Without that room they land east of the column and each of their
# nets crosses the end of a channel. The database cannot resize a region, so
# the region, its group and the blockage are made again.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    set floor [$blockage getBBox]
    foreach region [$block getRegions] {
        if {![string match channel_* [$region getName]]} {
            continue
        }
        set box [lindex [$region getBoundaries] 0]
        if {[$box xMin] != [$floor xMin] || [$box xMax] != [$floor xMax] || [$box yMin] != [$floor yMax]} {
            continue
        }
        set name    [$region getName]
        set top     [$box yMax]
        set members {}
        set area    0.0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                lappend members $inst
                set area [expr {$area + [cell_area $inst $dbu]}]
            }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region

        set width  [expr {([$floor xMax] - [$floor xMin]) / double($dbu)}]
        set rows   [expr {int(ceil($area / $target / $width / ($row_step / double($dbu)) - 1e-6))}]
        set bottom [expr {max([$floor yMin], $top - $rows * $row_step)}]

        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region [$floor xMin] $bottom [$floor xMax] $top
        set group [odb::dbGroup_create $region $name]
        foreach inst $members {
            $group addInst $inst
        }

        set floor_box [list [$floor xMin] [$floor yMin] [$floor xMax] $bottom]
        odb::dbBlockage_destroy $blockage
        if {$bottom > [lindex $floor_box 1]} {
            [odb::dbBlockage_create $block {*}$floor_box] setSoft
        }
        puts [format "%s: %.0f um2 of cells in the top %.1f um, %.1f um of floor left" $name $area \
                  [expr {($top - $bottom) / double($dbu)}] [expr {($bottom - [lindex $floor_box 1]) / double($dbu)}]]
        break
    }
}
