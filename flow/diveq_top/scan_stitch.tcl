# ============================================================================
# scan_stitch.tcl : top scan chains stitched by location through the slices
# ============================================================================

set block [ord::get_db_block]

proc iterm_of {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "scan: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "scan: no pin $pin_name on $inst_name"
    }
    return $iterm
}

# Net on an output pin, made when the pin drives nothing yet
proc driven_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc move_load {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders units by nearest neighbour from a start point. A unit is a list of flip-flops that stay
# together and in order, such as the two stages of a synchronizer.
proc order_by_location {units start} {
    lassign $start x y
    set left $units
    set ordered {}
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach unit $left {
            lassign [location [lindex $unit 0]] ux uy
            set distance [expr {abs($ux - $x) + abs($uy - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend ordered $unit
        lassign [location [lindex $unit end]] x y
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Flip-flops by clock
# ----------------------------------------------------------------------------

set clock_net(core) [[$block findBTerm core_clk] getNet]
set clock_net(ring) [[$block findBTerm ring_clk] getNet]

# A flip-flop behind a clock gate belongs to the clock that the gate takes.
set domain_of [dict create [$clock_net(core) getName] core [$clock_net(ring) getName] ring]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set source [[$inst findITerm CLK] getNet]
    if {![dict exists $domain_of [$source getName]]} {
        error "scan: clock gate [$inst getName] takes neither core_clk nor ring_clk"
    }
    dict set domain_of [[[$inst findITerm GCLK] getNet] getName] [dict get $domain_of [$source getName]]
}

set flops(core) {}
set flops(ring) {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![dict exists $domain_of [$net getName]]} {
        error "scan: [$inst getName] has no clock of a chain"
    }
    lappend flops([dict get $domain_of [$net getName]]) $inst
}

# A synchronizer's first stage is followed at once by its second, so that no chain runs from the
# first stage to any other flip-flop.
proc units_of {insts} {
    set by_name {}
    foreach inst $insts {
        dict set by_name [$inst getName] $inst
    }
    set second {}
    dict for {name inst} $by_name {
        if {[regexp {^(.*)\.stage1(\$.*)$} $name -> prefix suffix]} {
            if {![dict exists $by_name $prefix.stage2$suffix]} {
                error "scan: $name has no second stage"
            }
            dict set second $name [dict get $by_name $prefix.stage2$suffix]
        }
    }
    set seconds [dict values $second]

    # The spare flip-flops of one island stay together in island order, so
    # that a metal change can make a synchronizer of two of them.
    set spare_groups {}
    foreach inst $insts {
        if {[regexp {^spare_i(\d+)_ff_(\d+)$} [$inst getName] -> island position]} {
            dict set spare_groups $island $position $inst
        }
    }
    set units {}
    dict for {island group} $spare_groups {
        lappend units [lmap position [lsort -integer [dict keys $group]] { dict get $group $position }]
        lappend seconds {*}[dict values $group]
    }
    foreach inst $insts {
        if {$inst in $seconds} continue
        set name [$inst getName]
        if {[dict exists $second $name]} {
            lappend units [list $inst [dict get $second $name]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# The core_clk flip-flops are cut into one share for each core chain, west to east.
set core_units [lsort -integer -index 0 [lmap unit [units_of $flops(core)] {
    list [lindex [location [lindex $unit 0]] 0] $unit
}]]
set share [expr {int(ceil([llength $core_units] / double($scan_ring_chain)))}]
for {set chain 0} {$chain < $scan_ring_chain} {incr chain} {
    set units($chain) [lmap entry [lrange $core_units [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]] {
        lindex $entry 1
    }]
}
set units($scan_ring_chain) [units_of $flops(ring)]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each chain runs from scan_in through its share of the top's flip-flops, then through chain i of
# u_slice0 and u_slice1 (by u_slice0's feedthroughs), then u_slice2 and u_slice3, to scan_out.
# The record lists each chain from its input. "u_slice0 chain 2" stands for chain 2 of that slice,
# which the slice's own record lists.
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record [join {chain clock position element} \t]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bit   "\[$chain\]"
    set clock [expr {$chain == $scan_ring_chain ? "ring_clk" : "core_clk"}]

    foreach slice {u_slice0 u_slice2} {
        [iterm_of $slice scan_in$bit] disconnect
        [iterm_of $slice ft_scan_up_in$bit] disconnect
    }

    # The chain ends next to u_slice0's scan input, so the units are ordered from there and taken
    # in reverse, each in its own order.
    set slice_pin [iterm_of u_slice0 scan_in$bit]
    set ordered [concat {*}[lreverse [order_by_location $units($chain) [lrange [$slice_pin getAvgXY] 1 2]]]]

    set net [[$block findBTerm scan_in$bit] getNet]
    set order 0
    foreach flop $ordered {
        move_load [$flop findITerm SCD] $net
        set net [driven_net [$flop findITerm Q] "[$flop getName]_scan"]
        puts $record [join [list $chain $clock $order [$flop getName]] \t]
        incr order
    }

    foreach {south north} {u_slice0 u_slice1 u_slice2 u_slice3} {
        move_load [iterm_of $south scan_in$bit] $net
        set net [driven_net [iterm_of $south scan_out$bit] "${south}_scan_out_$chain"]
        move_load [iterm_of $south ft_scan_up_in$bit] $net
        set net [driven_net [iterm_of $south ft_scan_dn_out$bit] "${north}_scan_return_$chain"]
        puts $record [join [list $chain $clock $order "$south chain $chain"] \t]
        puts $record [join [list $chain $clock [incr order] "$north chain $chain"] \t]
        incr order
    }

    # The port was tied low until now.
    set port [$block findBTerm scan_out$bit]
    set tied [$port getNet]
    $port disconnect
    $port connect $net

    if {[llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
        odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
    }
    puts "Scan chain $chain: [llength $ordered] top flip-flops and the chains of four slices"
}
close $record
