# ============================================================================
# scan_stitch.tcl : scan chains stitched in placement order
# ============================================================================

set block [ord::get_db_block]

# Chain i runs on the i-th clock of SCAN_CHAIN_CLOCKS.
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------

set domain {}
foreach clock [lsort -unique $chain_clocks] {
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        if {[dict exists $domain [$inst getName]]} {
            error "scan: [$inst getName] is clocked by both [dict get $domain [$inst getName]] and $clock"
        }
        dict set domain [$inst getName] $clock
    }
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain [$inst getName]]} {
        error "scan: [$inst getName] has no clock of a chain"
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# A first stage takes its data from a flip-flop of the other clock. Its
# second stage follows it in the chain, so that no chain ends on a first
# stage and the first stage feeds no other flip-flop in any mode.
set second_stage {}
dict for {name clock} $domain {
    set inst [$block findInst $name]
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        continue
    }
    set source [net_driver $data]
    if {$source eq "" || ![dict exists $domain [$source getName]] || [dict get $domain [$source getName]] eq $clock} {
        continue
    }
    set follower ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain [$load getName]] &&
            [dict get $domain [$load getName]] eq $clock} {
            set follower [$load getName]
        }
    }
    if {$follower eq ""} {
        error "scan: synchronizer stage $name has no second stage"
    }
    dict set second_stage $name $follower
    puts "Synchronizer: $name then $follower"
}

# A reset synchronizer's first stage registers a tie cell's constant and is
# cleared by a reset of the other clock, so the rule above does not find it.
# With SCAN_RESET_SYNCHRONIZERS set, every flip-flop that registers a
# constant and feeds one flip-flop of its own clock keeps that one right
# after it in the chain, since a chain could otherwise end on a first stage
# and drive scan_out from a node that can go metastable.
if {[info exists ::env(SCAN_RESET_SYNCHRONIZERS)] && $::env(SCAN_RESET_SYNCHRONIZERS)} {
    dict for {name clock} $domain {
        set inst [$block findInst $name]
        set data [[$inst findITerm D] getNet]
        set q [$inst findITerm Q]
        if {$data eq "NULL" || $q eq "NULL" || [$q getNet] eq "NULL" || [dict exists $second_stage $name]} {
            continue
        }
        set output [$q getNet]
        set source [net_driver $data]
        if {$source eq "" || ![string match *tie* [[$source getMaster] getName]]} {
            continue
        }
        set followers {}
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain [$load getName]] &&
                [dict get $domain [$load getName]] eq $clock} {
                lappend followers [$load getName]
            }
        }
        if {[llength $followers] == 1 && [lindex $followers 0] ni [dict values $second_stage]} {
            dict set second_stage $name [lindex $followers 0]
            puts "Constant stage: $name then [lindex $followers 0]"
        }
    }
}

# The spare flip-flops of one island follow each other as well, so that a
# metal change can make a synchronizer of two of them.
set spare_groups {}
dict for {name clock} $domain {
    if {[regexp {^spare_i(\d+)_ff_(\d+)$} $name -> island position]} {
        dict set spare_groups $island $position $name
    }
}
dict for {island group} $spare_groups {
    set names [lmap position [lsort -integer [dict keys $group]] { dict get $group $position }]
    for {set position 0} {$position < [llength $names] - 1} {incr position} {
        dict set second_stage [lindex $names $position] [lindex $names $position+1]
    }
}
set followers [dict values $second_stage]

# ----------------------------------------------------------------------------
# Flip-flops known from reset on
# ----------------------------------------------------------------------------

# A chain's last flip-flop drives scan_out in every mode, so it must hold a
# known value from the moment reset is asserted. That holds for a flip-flop
# cleared straight from a reset input, whose data and clock come only from
# such flip-flops, tie cells and the block's inputs. The SRAM outputs, the
# flip-flops without a clear or with a synchronous one, and all that they
# feed stay unknown for some cycles after reset.
proc pass_through {inst} {
    regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]
}

proc input_net {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

proc cleared_from_input {inst} {
    set clear [$inst findITerm RESET_B]
    if {$clear eq "NULL"} {
        set clear [$inst findITerm SET_B]
    }
    if {$clear eq "NULL"} {
        return 0
    }
    set net [$clear getNet]
    while {$net ne "NULL"} {
        if {[input_net $net]} {
            return 1
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![pass_through $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Clock gates pass their inputs on, since they follow their enable while the
# reset holds the flip-flops behind them.
proc holds_state {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master findMTerm GCLK] eq "NULL" &&
          ([$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL")}
}

proc mark_outputs {inst} {
    upvar unknown unknown pending pending
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![dict exists $unknown $net]} {
            dict set unknown $net 1
            lappend pending $net
        }
    }
}

set cleared {}
foreach name [dict keys $domain] {
    if {[cleared_from_input [$block findInst $name]]} {
        dict set cleared $name 1
    }
}

# Unknown sources
set unknown {}
set pending {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [input_net $net]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        dict set unknown $net 1
        lappend pending $net
    } elseif {[dict exists $domain [$driver getName]]} {
        if {![dict exists $cleared [$driver getName]]} {
            mark_outputs $driver
        }
    } elseif {[holds_state $driver]} {
        mark_outputs $driver
    }
}

# Spread through logic, clock gates and flip-flops
set unsettled {}
for {set next 0} {$next < [llength $pending]} {incr next} {
    foreach iterm [[lindex $pending $next] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $domain $name]} {
            if {[[$iterm getMTerm] getName] in {D CLK} && ![dict exists $unsettled $name]} {
                dict set unsettled $name 1
                mark_outputs $inst
            }
        } elseif {![holds_state $inst]} {
            mark_outputs $inst
        }
    }
}

set settled {}
foreach name [dict keys $cleared] {
    if {![dict exists $unsettled $name]} {
        dict set settled $name 1
    }
}
puts "Settled from reset on: [dict size $settled] of [dict size $domain] flip-flops"

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The flip-flops of one clock are taken in bands across the whole core,
# alternately east to west and west to east, from the south edge up. A band
# spans the core's width, so that a step between bands never crosses an
# SRAM, whose metal leaves no vertical track. The band height sqrt(3 A / n)
# gives the shortest serpentine for n flip-flops evenly spread over A.
proc serpentine {names} {
    set block [ord::get_db_block]
    set positions {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        lappend positions [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set core [$block getCoreArea]
    set height [expr {sqrt(3.0 * [$core dx] * [$core dy] / max(1, [llength $names]))}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set height [expr {max(1, round($height / $row_height)) * $row_height}]

    set keyed {}
    foreach entry $positions {
        lassign $entry name x y
        set band [expr {($y - [$core yMin]) / $height}]
        lappend keyed [list $band [expr {$band % 2 ? $x : -$x}] $name]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Each clock's flip-flops are cut into its chains of equal length. A cut
# never falls right after a first synchronizer stage.
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set members {}
    dict for {name flop_clock} $domain {
        if {$flop_clock eq $clock && $name ni $followers} {
            lappend members $name
        }
    }
    set order {}
    foreach name [serpentine $members] {
        lappend order $name
        while {[dict exists $second_stage $name]} {
            set name [dict get $second_stage $name]
            lappend order $name
        }
    }

    set indexes [lsearch -all -exact $chain_clocks $clock]
    set count [llength $indexes]
    set start 0
    foreach index $indexes {
        set remaining [expr {$count - [lsearch -exact $indexes $index]}]
        set end [expr {$start + int(ceil(([llength $order] - $start) / double($remaining))) - 1}]
        while {$end < [llength $order] - 1 && [dict exists $second_stage [lindex $order $end]]} {
            incr end
        }
        dict set chains $index [lrange $order $start $end]
        set start [expr {$end + 1}]
    }
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

proc centre {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# A chain that would end on an unsettled flip-flop ends instead on the
# settled one that adds the least wire: that flip-flop leaves its place,
# where its neighbours join, and follows the last one. It is taken from the
# same chain, so that the lengths stay as cut, and from the other chains of
# the clock only where the chain holds none. Synchronizer stages and the
# ends of other chains keep their places.
set stages [concat [dict keys $second_stage] $followers]
set dbu [$block getDbUnitsPerMicron]
foreach index [dict keys $chains] {
    set last [lindex [dict get $chains $index] end]
    if {[dict exists $settled $last]} {
        continue
    }
    set clock [lindex $chain_clocks $index]
    set last_point [centre $last]
    set exit_point [pin_centre "scan_out\[$index\]"]
    set best ""
    set best_cost Inf
    foreach sources [list $index [lsearch -all -exact $chain_clocks $clock]] {
        foreach source $sources {
            set order [dict get $chains $source]
            set previous [pin_centre "scan_in\[$source\]"]
            for {set position 0} {$position < [llength $order] - 1} {incr position} {
                set name [lindex $order $position]
                set point [centre $name]
                if {[dict exists $settled $name] && $name ni $stages} {
                    set following [centre [lindex $order $position+1]]
                    set cost [expr {[distance $previous $following] - [distance $previous $point]
                                    - [distance $point $following] + [distance $last_point $point]
                                    + [distance $point $exit_point] - [distance $last_point $exit_point]}]
                    if {$cost < $best_cost} {
                        set best [list $source $position $name]
                        set best_cost $cost
                    }
                }
                set previous $point
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "scan: chain $index on $clock has no flip-flop settled from reset on to end with"
    }
    lassign $best source position name
    dict set chains $source [lreplace [dict get $chains $source] $position $position]
    dict lappend chains $index $name
    puts [format "Scan chain %d ends on %s from chain %d, not on %s, wire %+.1f um" \
              $index $name $source $last [expr {double($best_cost) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Every scan port gets a buffer of its own, placed at its pin.
proc buffer_at_pin {name pin input output} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}] \
                        [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
    $buffer setPlacementStatus PLACED
}

set record [open $::env(SCAN_CHAIN_FILE) w]
puts $record "chain\tclock\tposition\tinstance"
dict for {index members} $chains {
    set clock [lindex $chain_clocks $index]

    set input_port "scan_in\[$index\]"
    set input_net [port_net $input_port]
    if {[llength [$input_net getITerms]]} {
        error "scan: $input_port already drives cells"
    }
    set previous [odb::dbNet_create $block scan_in_buffered_$index]
    buffer_at_pin scan_in_buffer_$index $input_port $input_net $previous

    set position 0
    foreach name $members {
        set inst [$block findInst $name]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $inst]
        puts $record "$index\t$clock\t$position\t$name"
        incr position
    }

    # The chain end takes the place of the tie cell that held the port low.
    set output_port "scan_out\[$index\]"
    set output_net [port_net $output_port]
    set driver [net_driver $output_net]
    while {$driver ne "" && [is_buffer $driver]} {
        set upstream [[$driver findITerm A] getNet]
        set source [net_driver $upstream]
        if {$source eq "" || ![is_buffer $source]} {
            break
        }
        set driver $source
    }
    if {$driver ne "" && [is_buffer $driver]} {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $previous
    } else {
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm getNet] eq $output_net} {
                    $iterm disconnect
                }
            }
        }
        buffer_at_pin scan_out_buffer_$index $output_port $previous $output_net
    }
    puts [format "Scan chain %d on %s: %d flip-flops" $index $clock [llength $members]]
}
close $record

# Tie cells left without loads are removed, but for the spares' own.
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set tie_net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie_net [$iterm getNet]
        }
    }
    if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        puts "Removed tie cell [$inst getName], which drives nothing"
        odb::dbInst_destroy $inst
        if {$tie_net ne "NULL"} {
            odb::dbNet_destroy $tie_net
        }
    }
}

# The new port buffers take their supplies from the grid's connection rules.
global_connect
