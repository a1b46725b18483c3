# ============================================================================
# spares.tcl : spare cell islands after global placement
# ============================================================================

# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global spare_plan block dbu core spare_keepouts spare_rows spare_used spare_reach spare_ties spare_island_cells \
    scan_enable clock_nets

# The plan is JSON, which the report reads too. The layout tool has no JSON
# package, so Python turns it into a Tcl dictionary.
set spare_plan [exec python3 -c {
import json, sys

def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return str(value)

print(tcl(json.load(open(sys.argv[1])))[1:-1])
} $::env(SPARE_PLAN)]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Free placement area
# ----------------------------------------------------------------------------

# Islands stand only where logic may be placed: not on a macro or its halo,
# and not on a placement blockage, which in the top marks the bus channels.
set spare_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box  [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend spare_keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                         [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        } else {
            lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_blocked {x y} {
    foreach box $::spare_keepouts {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# Rows by their lower edge, with the fixed cells that already stand in each
set spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spare_rows [$box yMin] $row
}

proc spare_row_free {row x width} {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        return 0
    }
    set y [$box yMin]
    if {[spare_blocked $x $y] || [spare_blocked [expr {$x + $width - 1}] $y]} {
        return 0
    }
    foreach used [dict get $::spare_used $y] {
        lassign $used x1 x2
        if {$x < $x2 && $x + $width > $x1} {
            return 0
        }
    }
    return 1
}

set spare_used {}
dict for {y rows} $spare_rows {
    dict set spare_used $y {}
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER} || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict for {y rows} $spare_rows {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            dict lappend spare_used $y [list [$box xMin] [$box xMax]]
        }
    }
}

# ----------------------------------------------------------------------------
# Island centres
# ----------------------------------------------------------------------------

# A regular grid over the core. A point that falls on a keep-out moves up or
# down its column to the middle of the nearest free stretch of rows, which in
# the slice is an SRAM channel and in the top the strip.
proc spare_free_spans {x} {
    set spans {}
    set start ""
    set previous ""
    foreach y [lsort -integer [dict keys $::spare_rows]] {
        set row_top [[[lindex [dict get $::spare_rows $y] 0] getBBox] yMax]
        set free 0
        foreach row [dict get $::spare_rows $y] {
            set box [$row getBBox]
            if {$x >= [$box xMin] && $x < [$box xMax] && ![spare_blocked $x $y]} {
                set free 1
            }
        }
        if {$free && $start ne "" && $y == $previous} {
            set previous $row_top
        } elseif {$free} {
            if {$start ne ""} {
                lappend spans [list $start $previous]
            }
            set start $y
            set previous $row_top
        } elseif {$start ne ""} {
            lappend spans [list $start $previous]
            set start ""
        }
    }
    if {$start ne ""} {
        lappend spans [list $start $previous]
    }
    return $spans
}

set columns [dict get $spare_plan grid columns]
set rows    [dict get $spare_plan grid rows]
set centres {}
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(([$core dx] * ($column + 0.5)) / $columns)}]
    set spans [spare_free_spans $x]
    for {set grid_row 0} {$grid_row < $rows} {incr grid_row} {
        set y [expr {[$core yMin] + round(([$core dy] * ($grid_row + 0.5)) / $rows)}]
        set best ""
        set best_distance Inf
        foreach span $spans {
            lassign $span y1 y2
            if {$y >= $y1 && $y < $y2} {
                set best $y
                break
            }
            set distance [expr {min(abs($y - $y1), abs($y - $y2))}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [expr {($y1 + $y2) / 2}]
            }
        }
        if {$best eq ""} {
            error "spares: column at x = [expr {$x / double($dbu)}] um has no free rows"
        }
        lappend centres [list $x $best]
    }
}
if {[llength $centres] != [dict get $spare_plan islands]} {
    error "spares: the grid gives [llength $centres] islands, the plan [dict get $spare_plan islands]"
}

# Ring island
# The ring domain's spare flip-flops stand together at the centre of its
# registers, beside the ring node.
set ring_x 0
set ring_y 0
set ring_count 0
foreach inst [$block getInsts] {
    if {[string match [dict get $spare_plan clocks ring_pattern] [$inst getName]] &&
        [[$inst getMaster] isSequential]} {
        set box [$inst getBBox]
        set ring_x [expr {$ring_x + [$box xMin]}]
        set ring_y [expr {$ring_y + [$box yMin]}]
        incr ring_count
    }
}
if {$ring_count == 0} {
    error "spares: no register matches [dict get $spare_plan clocks ring_pattern]"
}
set ring_centre [list [expr {$ring_x / $ring_count}] [expr {$ring_y / $ring_count}]]

# ----------------------------------------------------------------------------
# Nets the spares join
# ----------------------------------------------------------------------------

# The clock and scan enable nets as the port drives them before the tree is
# built, through an input buffer if there is one.
proc spare_port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: no net on port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm X] getNet]
        }
    }
    return $net
}

set clock_nets [dict create \
    core [spare_port_net [dict get $spare_plan clocks core]] \
    ring [spare_port_net [dict get $spare_plan clocks ring]]]
set scan_enable [spare_port_net scan_en]

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

# Each cell takes the free legal site nearest the island centre, over the
# rows within REACH of it, and is fixed, so that detailed placement moves
# the logic around it and every later step keeps it in place.
proc spare_place {inst cx cy} {
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost Inf
    dict for {y rows} $::spare_rows {
        if {abs($y - $cy) > $::spare_reach || abs($y - $cy) >= $best_cost} {
            continue
        }
        foreach row $rows {
            set site [[$row getSite] getWidth]
            set box  [$row getBBox]
            set edges [list [list [$box xMin] [$box xMin]]]
            foreach used [lsort -integer -index 0 [dict get $::spare_used $y]] {
                lappend edges $used
            }
            lappend edges [list [$box xMax] [$box xMax]]
            for {set gap 0} {$gap < [llength $edges] - 1} {incr gap} {
                set left  [lindex $edges $gap 1]
                set right [lindex $edges $gap+1 0]
                set left  [expr {[$box xMin] + (($left - [$box xMin] + $site - 1) / $site) * $site}]
                if {$right - $left < $width} {
                    continue
                }
                set x [expr {$cx - $width / 2}]
                set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
                set x [expr {max($left, min($x, [$box xMin] + (($right - $width - [$box xMin]) / $site) * $site))}]
                if {[spare_blocked $x $y] || [spare_blocked [expr {$x + $width - 1}] $y]} {
                    continue
                }
                set cost [expr {abs($x + $width / 2 - $cx) + abs($y - $cy)}]
                if {$cost < $best_cost} {
                    set best [list $row $x $y]
                    set best_cost $cost
                }
            }
        }
    }
    if {$best eq ""} {
        error "spares: no room for [$inst getName] within [expr {$::spare_reach / double($::dbu)}] um"
    }
    lassign $best row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::spare_used $y [list $x [expr {$x + $width}]]
}
set spare_reach [expr {100 * $dbu}]

proc spare_inst {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    odb::dbInst_create $::block $master $name
}

# Inputs of the island take turns on its tie cells, at most max_loads each.
proc spare_tie {island kind pin} {
    global spare_ties
    set key $island/$kind
    if {![dict exists $spare_ties $key] || [dict get $spare_ties $key loads] >= [dict get $::spare_plan tie max_loads]} {
        set count [expr {[dict exists $spare_ties $key] ? [dict get $spare_ties $key count] : 0}]
        set master [dict get $::spare_plan tie [expr {$kind eq "lo" ? "low" : "high"}]]
        set tie [spare_inst [format spare_i%02d_tie%s_%d $island $kind $count] $master]
        set net [odb::dbNet_create $::block [format spare_i%02d_%s_%d $island $kind $count]]
        [$tie findITerm [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]] connect $net
        $tie setDoNotTouch 1
        lappend ::spare_island_cells $tie
        dict set spare_ties $key [dict create net $net loads 0 count [expr {$count + 1}]]
    }
    $pin connect [dict get $spare_ties $key net]
    dict set spare_ties $key loads [expr {[dict get $spare_ties $key loads] + 1}]
}

# Core flip-flops
# Spare flip-flops are sinks of the ungated tree. An island holds them only
# where that tree already reaches enough registers nearby: in the slice the
# SRAM-side registers are all behind clock gates, and spare flip-flops there
# drew the whole tree 0.5 ns later to balance a trunk to the column's west
# end (run f02).
proc ungated_sinks {cx cy reach net {skip ""}} {
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![[$inst getMaster] isSequential]} {
            continue
        }
        if {$skip ne "" && [string match $skip [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {abs([$box xMin] - $cx) + abs([$box yMin] - $cy) <= $reach} {
            incr count
        }
    }
    return $count
}

proc spare_flop {island k domain} {
    set flop [spare_inst [format spare_i%02d_ff_%d $island $k] [dict get $::spare_plan flop master]]
    spare_tie $island lo [$flop findITerm D]
    spare_tie $island hi [$flop findITerm RESET_B]
    [$flop findITerm SCE] connect $::scan_enable
    [$flop findITerm CLK] connect [dict get $::clock_nets $domain]
    lappend ::spare_island_cells $flop
}

proc spare_close_island {island cx cy label {note ""}} {
    foreach inst $::spare_island_cells {
        spare_place $inst $cx $cy
    }
    dict for {key tie} $::spare_ties {
        if {[string match $island/* $key]} {
            [dict get $tie net] setDoNotTouch 1
        }
    }
    global_connect
    puts [format "Spare island %02d at (%.2f, %.2f) um, %s, %d cells%s" $island \
              [expr {$cx / double($::dbu)}] [expr {$cy / double($::dbu)}] $label [llength $::spare_island_cells] $note]
    return [llength $::spare_island_cells]
}

# Core flip-flop rule
# A plan gives either the exact total of core_clk flip-flops (release 1.x)
# or a floor under the total that the reach gives (release 2.0). A plan
# with a floor counts only the netlist's sinks, since the spare flip-flops
# of earlier islands would otherwise lift the count of later ones. The 1.x
# plans keep counting them, so that their layouts come out as built.
if {[dict exists $spare_plan flop core] == [dict exists $spare_plan flop floor]} {
    error "spares: the plan must give either flop core or flop floor"
}
set flop_floor ""
set sink_skip  ""
if {[dict exists $spare_plan flop floor]} {
    set flop_floor [dict get $spare_plan flop floor]
    set sink_skip  spare_*
}
set sinks_min [dict get $spare_plan flop sinks_min]

set spare_ties {}
set spare_total 0
set core_flops 0
set island_sinks {}
set sink_reach [expr {round([dict get $spare_plan flop sinks_um] * $dbu)}]
set index 0
foreach centre $centres {
    lassign $centre cx cy
    set spare_island_cells {}

    foreach entry [dict get $spare_plan mix] {
        lassign $entry kind master count
        for {set k 0} {$k < $count} {incr k} {
            set gate [spare_inst [format spare_i%02d_%s_%d $index $kind $k] $master]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} {
                    spare_tie $index lo $iterm
                }
            }
            $gate setDoNotTouch 1
            lappend spare_island_cells $gate
        }
    }

    # Flip-flops stay free of do-not-touch, which would stop the tree
    # builder. The scan stitcher takes them into a chain of their clock.
    set label "gates only"
    set sinks [ungated_sinks $cx $cy $sink_reach [dict get $clock_nets core] $sink_skip]
    if {$sinks >= $sinks_min} {
        for {set k 0} {$k < [dict get $spare_plan flop per_island]} {incr k} {
            spare_flop $index $k core
            incr core_flops
        }
        set label "core_clk flip-flops"
    }
    dict set island_sinks $index $sinks
    set note [expr {$flop_floor eq "" ? "" : ", $sinks ungated sinks ($sinks_min needed)"}]

    # A tie-high stays in every island for an input that must be 1.
    if {![dict exists $spare_ties $index/hi]} {
        set tie [spare_inst [format spare_i%02d_tiehi_0 $index] [dict get $spare_plan tie high]]
        $tie setDoNotTouch 1
        lappend spare_island_cells $tie
    }

    incr spare_total [spare_close_island $index $cx $cy $label $note]
    incr index
}

# Total against the plan
if {$flop_floor eq ""} {
    if {$core_flops != [dict get $spare_plan flop core]} {
        error "spares: $core_flops core_clk flip-flops placed, the plan has [dict get $spare_plan flop core]"
    }
} else {
    set holders {}
    set others  {}
    dict for {island sinks} $island_sinks {
        set entry [format "%02d (%d)" $island $sinks]
        if {$sinks >= $sinks_min} {
            lappend holders $entry
        } else {
            lappend others $entry
        }
    }
    puts "Core flip-flops: $core_flops in [llength $holders] of [dict size $island_sinks] islands, floor $flop_floor"
    if {$core_flops < $flop_floor} {
        error [join [list \
            "spares: $core_flops core_clk flip-flops placed, fewer than the plan's floor of $flop_floor" \
            "  islands by ungated sinks within [dict get $spare_plan flop sinks_um] um, $sinks_min needed" \
            "  with flip-flops:    [expr {[llength $holders] ? [join $holders] : "none"}]" \
            "  without flip-flops: [expr {[llength $others] ? [join $others] : "none"}]"] \n]
    }
}

set spare_island_cells {}
for {set k 0} {$k < [dict get $spare_plan clocks ring_flops]} {incr k} {
    spare_flop $index $k ring
}
incr spare_total [spare_close_island $index {*}$ring_centre "ring_clk flip-flops"]
puts "Spares: $spare_total cells in [expr {$index + 1}] islands"
