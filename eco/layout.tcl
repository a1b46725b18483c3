# ============================================================================
# layout.tcl : functional patch of the routed top
# ============================================================================

set flow_dir [file normalize $::env(TOP_FLOW_DIR)]
source $flow_dir/config.tcl
set_thread_count $threads

source $flow_dir/libraries.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/hold.tcl
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block   [ord::get_db_block]
set db      [ord::get_db]
set results $::env(RESULTS_DIR)
set report  $results/eco_timing.txt
file delete $report

# The Liberty fanout limit, which every net that the patch loads must keep
set max_fanout 8

proc report_stage {stage} {
    global report
    set file [open $report a]
    puts $file "== $stage"
    close $file
    report_worst_slack -max -digits 3 >> $report
    report_tns -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -min -digits 3 >> $report
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# Figures of the start, so that repair runs only where the patch made a class
# worse than it was and worse than its margin
proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                  + [sta::max_fanout_violation_count]}]
}

proc timing_figures {paths} {
    set setup      [sta::worst_slack -max]
    set electrical [limit_violations]
    read_hold_constraints
    set hold [sta::worst_slack -min]
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $paths
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    return [list $setup $hold $electrical]
}


set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Fill cells are taken out and put back where no new cell stands.
set fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
        lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "Fill cells taken out: [llength $fill]"

global_route -start_incremental
estimate_parasitics -global_routing
lassign [timing_figures $results/start_hold_paths.txt] start_setup start_hold start_electrical
puts [format "Start: setup %.3f ns, hold %.3f ns (flow constraints), %d slew, load or fanout violations" \
    $start_setup $start_hold $start_electrical]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set new_cells     {}
set new_registers {}
set touched       [dict create]
set clock_pins    {}
set chosen_pins   {}

proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

proc new_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# A reference names a new net, nets of the layout that carry the same
# function, or a clock port. The first net of the layout is taken now, and
# the nearest one with room is chosen after placement.
proc attach {iterm reference} {
    global block clock_pins chosen_pins
    lassign $reference kind names
    switch $kind {
        new {
            set net [new_net [lindex $names 0]]
        }
        db {
            set net [$block findNet [lindex $names 0]]
            if {$net eq "NULL"} {
                error "patch: net [lindex $names 0] is not in the layout"
            }
            if {[llength $names] > 1} {
                lappend chosen_pins [list $iterm $names]
            }
        }
        clock {
            lappend clock_pins [list $iterm [lindex $names 0]]
            return
        }
    }
    $iterm connect $net
    touch $net
}

proc create_cell {name master_name} {
    global block db
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "patch: no cell $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "patch: $name is in the layout already"
    }
    return [odb::dbInst_create $block $master $name]
}

proc patch_cell {name master pins} {
    global new_cells
    set inst [create_cell $name $master]
    foreach entry $pins {
        attach [$inst findITerm [lindex $entry 0]] [lindex $entry 1]
    }
    lappend new_cells $inst
}

proc patch_register {name master pins} {
    global new_cells new_registers
    set inst [create_cell $name $master]
    foreach entry $pins {
        attach [$inst findITerm [lindex $entry 0]] [lindex $entry 1]
    }
    lappend new_cells $inst
    lappend new_registers $inst
}

proc patch_connect {inst_name pin reference} {
    global block changed_pins
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: $inst_name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    attach $iterm $reference
    lappend changed_pins $iterm
}

set changed_pins {}
source $::env(PATCH_TCL)
global_connect
puts "Patch: [llength $new_cells] new cells, [llength $new_registers] of them registers, [llength $changed_pins] pins moved to new cones"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# Gates of the old cones that now drive nothing are removed, back to the
# registers and ports. Antenna diodes do not count as loads.
proc loads {net} {
    global antenna_cell
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_cell} {
            incr count
        }
    }
    return $count
}

set removed {}
set queue [dict keys $touched]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [loads $net] > 0 || [llength [$net getBTerms]]} continue
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set outputs_free 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
            set outputs_free 0
        }
    }
    if {!$outputs_free} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    foreach iterm [$driver getITerms] {
        set output [$iterm getNet]
        if {[$iterm isOutputSignal] && $output ne "NULL"} {
            foreach load [$output getITerms] {
                set inst [$load getInst]
                if {[[$inst getMaster] getName] eq $antenna_cell} {
                    lappend removed [$inst getName]
                    odb::dbInst_destroy $inst
                }
            }
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach name $inputs {
        touch [$block findNet $name]
        lappend queue $name
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
puts "Dead gates removed: [llength $removed]"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Each new cell starts at the centre of the placed pins that it connects to.
# Cells that connect only to new cells take the centre of those, so the
# round is repeated.
set placed [dict create]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        set name [$inst getName]
        if {[dict exists $placed $name]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[dict exists $start_cells $other_name] || [dict exists $placed $other_name]} {
                    lassign [pin_xy $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
            set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed $name 1
        }
    }
}
if {[dict size $placed] != [llength $new_cells]} {
    error "patch: [expr {[llength $new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}

# ----------------------------------------------------------------------------
# Nets with room
# ----------------------------------------------------------------------------

proc driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_xy $iterm]
        }
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        lassign [[lindex $bterms 0] getFirstPinLocation] found x y
        return [list $x $y]
    }
    return {0 0}
}

proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The nearest net with a free load among those of equal function
proc nearest_with_room {iterm names} {
    global block max_fanout
    lassign [pin_xy $iterm] x y
    set best "NULL"
    set best_distance 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set room [expr {$net eq [$iterm getNet] ? $max_fanout + 1 : $max_fanout}]
        if {[fanout $net] >= $room} continue
        lassign [driver_xy $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The clock port at the root of a net of the tree
proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set next [$input getNet]
                    }
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# Leaf nets of the tree that clock the existing flip-flops
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || $inst in $new_registers} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] [clock_root $net]
    }
}

# A new sink delays its leaf a little, which takes hold slack from the other
# sinks of that leaf. Of the leaves with room that already reach near the
# new flip-flop, it joins the one whose sinks have the most hold slack.
set leaf_reach 30.0

proc leaf_hold_slack {net} {
    set slack 1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach pin [[$iterm getInst] getITerms] {
            if {![$pin isInputSignal] || [[$pin getMTerm] getName] in {CLK RESET_B}} continue
            set sta_pin [get_pins -quiet "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
            if {![llength $sta_pin]} continue
            set pin_slack [get_property $sta_pin slack_min]
            if {$pin_slack ne "" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
    }
    return $slack
}

proc leaf_with_margin {iterm names} {
    global block max_fanout leaf_reach
    lassign [pin_xy $iterm] x y
    set near {}
    foreach name $names {
        set net [$block findNet $name]
        if {[fanout $net] >= $max_fanout} continue
        set distance {}
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            lassign [pin_xy $sink] sink_x sink_y
            lappend distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        }
        if {[llength $distance]} {
            lappend near [list [tcl::mathfunc::min {*}$distance] $net]
        }
    }
    set near [lsort -integer -index 0 $near]

    # Only leaves that already reach within leaf_reach of the new sink, so
    # that its clock wire stays short. Without one, the sink waits for a leaf
    # of its own.
    set reach [ord::microns_to_dbu $leaf_reach]
    set candidates [lmap entry $near {expr {[lindex $entry 0] <= $reach ? $entry : [continue]}}]
    if {![llength $candidates]} {
        return "NULL"
    }
    set best "NULL"
    set best_slack 0
    read_hold_constraints
    foreach entry $candidates {
        set net [lindex $entry 1]
        set slack [leaf_hold_slack $net]
        puts [format "Clock leaf for %s: %s at %.1f um, hold slack of its sinks %.3f ns" \
            [[$iterm getInst] getName] [$net getName] [ord::dbu_to_microns [lindex $entry 0]] $slack]
        if {$best eq "NULL" || $slack > $best_slack} {
            set best $net
            set best_slack $slack
        }
    }
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    return $best
}

# Each new flip-flop joins a leaf of its clock that has room. Where the
# nearby leaves are full, as the tree builds them to the fanout limit, the
# waiting flip-flops of a clock share a new leaf buffer, a copy of the
# nearest leaf buffer whose parent net has room, driven from that net.
set clock_buffers 0
foreach port [lsort -unique [lmap entry $clock_pins {lindex $entry 1}]] {
    set names [dict keys [dict filter $leaves value $port]]
    set waiting {}
    foreach entry $clock_pins {
        lassign $entry iterm entry_port
        if {$entry_port ne $port} continue
        set net [leaf_with_margin $iterm $names]
        if {$net eq "NULL"} {
            lappend waiting $iterm
            continue
        }
        $iterm connect $net
        touch $net
        puts "Clock: [[$iterm getInst] getName] on [$net getName]"
    }
    if {![llength $waiting]} continue
    if {[llength $waiting] > $max_fanout} {
        error "patch: more new flip-flops on $port than one leaf takes"
    }

    set xs [lmap iterm $waiting {lindex [pin_xy $iterm] 0}]
    set ys [lmap iterm $waiting {lindex [pin_xy $iterm] 1}]
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set best "NULL"
    set best_distance 0
    foreach name $names {
        set leaf [$block findNet $name]
        set driver "NULL"
        foreach pin [$leaf getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} continue
        set parent "NULL"
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                set parent [$pin getNet]
            }
        }
        if {$parent eq "NULL" || [fanout $parent] >= $max_fanout} continue
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $driver
            set best_parent $parent
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "patch: no parent net of a $port leaf has room"
    }
    set buffer [create_cell ${::env(ECO_PREFIX)}_clock_$clock_buffers [[$best getMaster] getName]]
    set leaf [new_net ${::env(ECO_PREFIX)}_clknet_$clock_buffers]
    $leaf setSigType CLOCK
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $best_parent
        } elseif {[$pin isOutputSignal]} {
            $pin connect $leaf
        }
    }
    foreach iterm $waiting {
        $iterm connect $leaf
    }
    touch $best_parent
    touch $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set placed [$buffer getName] 1
    lappend new_cells $buffer
    incr clock_buffers
    puts "Clock: [llength $waiting] new flip-flops of $port on a new leaf beside [$best getName], from [$best_parent getName]"
}
global_connect


# Every other cell is locked while the new ones are legalized, so that only
# new cells move.
set held [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} continue
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach name [dict keys $held] {
    [$block findInst $name] setPlacementStatus [dict get $held $name]
}

# The nearest net of equal function with a free load
foreach entry $chosen_pins {
    lassign $entry iterm names
    set net [nearest_with_room $iterm $names]
    if {$net ne "NULL" && $net ne [$iterm getNet]} {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        touch $net
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The chains of the start, each element with its place
set chain_file [open $::env(START_CHAINS)]
set header [gets $chain_file]
set chains [dict create]
set chain_clock [dict create]
while {[gets $chain_file line] >= 0} {
    lassign [split $line \t] chain clock position element
    dict lappend chains $chain $element
    dict set chain_clock $chain $clock
}
close $chain_file

proc scan_clock {inst} {
    global clock_pins
    foreach entry $clock_pins {
        if {[[lindex $entry 0] getInst] eq $inst} {
            return [lindex $entry 1]
        }
    }
    error "patch: no clock for [$inst getName]"
}

# A new flip-flop goes into a chain of its clock just ahead of the nearest
# flip-flop there. A synchronizer's first stage goes just ahead of its second,
# and no flip-flop goes between the two stages of an existing one.
proc insert_before {inst next_name} {
    global block chains
    set next [$block findInst $next_name]
    set scan_in [$next findITerm SCD]
    set net [$scan_in getNet]
    touch $net
    [$inst findITerm SCD] connect $net
    $scan_in disconnect
    set output [[$inst findITerm Q] getNet]
    $scan_in connect $output
    touch $output

    set enable [nearest_with_room [$inst findITerm SCE] [list [[$next findITerm SCE] getNet]]]
    if {$enable eq "NULL"} {
        set enable [[$next findITerm SCE] getNet]
    }
    [$inst findITerm SCE] connect $enable
    touch $enable

    foreach chain [dict keys $chains] {
        set elements [dict get $chains $chain]
        set index [lsearch -exact $elements $next_name]
        if {$index >= 0} {
            dict set chains $chain [linsert $elements $index [$inst getName]]
            return $chain
        }
    }
    error "patch: $next_name is in no chain"
}

set ordered [lsort -command {apply {{a b} {
    expr {[string match *stage1* [$a getName]] - [string match *stage1* [$b getName]]}
}}} $new_registers]
foreach inst $ordered {
    set name  [$inst getName]
    set clock [scan_clock $inst]
    if {[regexp {^(.*)\.stage1(\$.*)$} $name -> prefix suffix] && [$block findInst $prefix.stage2$suffix] in $new_registers} {
        set next $prefix.stage2$suffix
    } else {
        lassign [pin_xy [$inst findITerm CLK]] x y
        set next ""
        set best 0
        dict for {chain elements} $chains {
            if {[dict get $chain_clock $chain] ne $clock} continue
            foreach element $elements {
                if {[string match *.stage2* $element] || [string match "u_slice* chain *" $element]} continue
                set other [$block findInst $element]
                if {$other eq "NULL" || $other in $new_registers} continue
                lassign [$other getLocation] other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$next eq "" || $distance < $best} {
                    set next $element
                    set best $distance
                }
            }
        }
    }
    set chain [insert_before $inst $next]
    puts "Scan: $name ahead of $next in chain $chain"
}

set record [open $results/scan_chains.txt w]
puts $record $header
dict for {chain elements} $chains {
    set position 0
    foreach element $elements {
        puts $record [join [list $chain [dict get $chain_clock $chain] $position $element] \t]
        incr position
    }
}
close $record

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------

# The wires of every net whose pins changed are removed, so that the router
# connects them again. The others keep their wires.
proc drop_wires {} {
    global block touched
    set count 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
puts "Wires removed on [drop_wires] nets"
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage "global route of the patch"

# ----------------------------------------------------------------------------
# Repair where a class of limits is broken
# ----------------------------------------------------------------------------

global_route -start_incremental
foreach inst [$block getInsts] {
    dict set held [$inst getName] [$inst getPlacementStatus]
}
lassign [timing_figures $results/patch_hold_paths.txt] setup_slack hold_slack electrical
puts [format "Before repair: setup %.3f ns, hold %.3f ns (flow constraints), %d slew, load or fanout violations" \
    $setup_slack $hold_slack $electrical]

# Then each class of limits that the patch made worse than the start and
# than its margin is repaired as the flow repairs it.
set need_design [expr {$electrical > $start_electrical}]
set need_setup  [expr {$setup_slack < min($start_setup, $setup_margin)}]
set need_hold   [expr {$hold_slack < min($start_hold, $hold_margin)}]
set repaired {}
if {$need_design} {
    repair_design
    lappend repaired design
}
if {$need_setup} {
    repair_timing -setup -setup_margin $setup_margin
    lappend repaired setup
}
if {$need_hold} {
    read_hold_constraints
    repair_timing -hold -hold_margin $hold_margin
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    lappend repaired hold
}

# Cells of the start keep their places, unless repair resized them.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] &&
        [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $held $name]} {
        $inst setPlacementStatus [dict get $held $name]
    }
    set start_master [expr {[dict exists $start_cells $name] ? [lindex [dict get $start_cells $name] 0] : ""}]
    if {$start_master ne [[$inst getMaster] getName]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
puts "Wires removed on [drop_wires] more nets"
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage "global route[expr {[llength $repaired] ? ", repaired ([join $repaired {, }])" : ""}]"
puts "Repair: [expr {[llength $repaired] ? [join $repaired {, }] : {none needed}}]"

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1

# The new cells were sized by synthesis without wires, and they stand where
# the locked layout left room, so some drive long nets. On the extracted
# wires, a new cell whose output slew at the slow corner passes 30% of the
# Liberty limit, the target of the slice's own repair, takes the next drive
# strength of its function, and the nets round it are routed again.
set patch_slew_target [expr {0.30 * 2.5074}]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set stronger_cells {}
foreach inst $new_cells {
    set master [$inst getMaster]
    if {[$master isSequential] || ![regexp {^(.*)_(\d+)$} [$master getName] -> base drive]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew eq "" || $slew <= $patch_slew_target} continue
        foreach stronger {2 4 8} {
            set bigger [$db findMaster ${base}_$stronger]
            if {$stronger > $drive && $bigger ne "NULL"} {
                puts [format "Stronger drive: %s %s to %s, slew %.3f ns" [$inst getName] [$master getName] \
                    [$bigger getName] $slew]
                lappend stronger_cells $inst
                break
            }
        }
        if {[lindex $stronger_cells end] eq $inst} {
            $inst swapMaster $bigger
        }
    }
}
puts "New cells given a stronger drive: [llength $stronger_cells]"
if {[llength $stronger_cells]} {
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {$inst ni $stronger_cells} {
            dict set held [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $stronger_cells {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
    foreach inst [$block getInsts] {
        if {$inst ni $stronger_cells} {
            $inst setPlacementStatus [dict get $held [$inst getName]]
        }
    }
    puts "Wires removed on [drop_wires] nets round the stronger cells"
    global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
    detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1
}

# Fill cells go back where they stood, unless a new cell stands there now, and
# new fill cells close the remaining gaps.
set new_boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] ||
        [lrange [dict get $start_cells $name] 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        set box [$inst getBBox]
        lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set restored 0
foreach entry $fill {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $new_boxes {
        lassign $box box_x box_y box_x_max box_y_max
        if {$x < $box_x_max && $box_x < $x_max && $y < $box_y_max && $box_y < $y_max} {
            set free 0
            break
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "Fill cells restored: $restored of [llength $fill]"
filler_placement -prefix ${::env(ECO_PREFIX)}_FILL_ $fill_cells
global_connect
check_placement -verbose

check_antennas -report_file $results/eco_antenna.rpt
write_db      $results/routed.odb
write_def     $results/routed.def
write_verilog $results/routed.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/routed.spef
report_stage "detailed route, extracted"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_arrivals $results/route_clock_arrivals.txt
report_design_area >> $report

# ----------------------------------------------------------------------------
# Cells that the patch added, removed, resized or moved
# ----------------------------------------------------------------------------

set changes [open $results/eco_changes.txt w]
puts $changes [join {change cell master} \t]
set final_cells [dict create]
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} continue
    dict set final_cells $name 1
    if {![dict exists $start_cells $name]} {
        puts $changes [join [list added $name $master] \t]
        continue
    }
    lassign [dict get $start_cells $name] start_master x y
    if {$start_master ne $master} {
        puts $changes [join [list resized $name $master] \t]
    }
    if {[list $x $y] ne [$inst getLocation]} {
        puts $changes [join [list moved $name $master] \t]
    }
}
dict for {name entry} $start_cells {
    if {[lindex $entry 0] ni $fill_cells && ![dict exists $final_cells $name]} {
        puts $changes [join [list removed $name [lindex $entry 0]] \t]
    }
}
close $changes
