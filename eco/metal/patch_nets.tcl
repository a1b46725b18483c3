# ============================================================================
# patch_nets.tcl : spares and rewired pins of a metal-only patch
# ============================================================================

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------

set touched     [dict create]
set chosen_pins {}
set used_spares {}

proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

# Pins of a net before the patch joins a pin to it for a while
set start_pins [dict create]

proc pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}

proc remember_pins {net} {
    global start_pins
    if {![dict exists $start_pins [$net getName]]} {
        dict set start_pins [$net getName] [pin_names $net]
    }
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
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

# The nearest tie net of an island with room for one more load
proc nearest_tie {iterm kind} {
    global block tie_max_loads
    lassign [pin_xy $iterm] x y
    set best "NULL"
    set best_distance 0
    foreach net [$block getNets] {
        if {![regexp "^spare_i\\d\\d_${kind}_\\d+\$" [$net getName]]} continue
        if {[fanout $net] >= $tie_max_loads} continue
        lassign [driver_xy $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "patch: no $kind tie net of an island has room"
    }
    return $best
}

# A reference names a new net, nets of the layout that carry the same
# function, the output of a spare flip-flop, or a tie net. The first net of
# the layout is taken now, and the nearest one with room once every pin is
# joined.
proc resolve {iterm reference} {
    global block chosen_pins
    lassign $reference kind names
    switch $kind {
        new {
            set net [$block findNet [lindex $names 0]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $names 0]]
            }
        }
        db {
            set net [$block findNet [lindex $names 0]]
            if {$net eq "NULL"} {
                error "patch: net [lindex $names 0] is not in the layout"
            }
            if {[llength $names] > 1} {
                lappend chosen_pins [list $iterm $names]
                remember_pins $net
            }
        }
        q {
            # A spare flip-flop's output net takes the name of the register
            # it now holds, so that register-level proofs can pair it. Its
            # scan chain stays on the net.
            lassign $names spare register
            set flop [$block findInst $spare]
            set net [[$flop findITerm Q] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $register]
                [$flop findITerm Q] connect $net
            } elseif {[$net getName] ne $register} {
                if {[$block findNet $register] ne "NULL"} {
                    error "patch: net $register exists already"
                }
                $net rename $register
            }
        }
        tie {
            set net [nearest_tie $iterm [lindex $names 0]]
        }
        default {
            error "patch: reference $reference cannot be joined"
        }
    }
    return $net
}

proc rewire {iterm reference} {
    set old [$iterm getNet]
    set net [resolve $iterm $reference]
    if {$old eq $net} return
    touch $old
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc spare_cell {name} {
    global block used_spares
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: spare $name is not in the layout"
    }
    if {$inst in $used_spares} {
        error "patch: spare $name is used twice"
    }
    $inst setDoNotTouch 0
    lappend used_spares $inst
    return $inst
}

# A spare gate leaves its tie nets for the cone's nets, and its output joins
# a new net.
proc spare_gate {name pins} {
    set inst [spare_cell $name]
    foreach entry $pins {
        lassign $entry pin reference
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "patch: $name has no pin $pin"
        }
        if {[$iterm isInputSignal] && ![string match spare_i*_lo_* [[$iterm getNet] getName]]} {
            error "patch: input $pin of $name is not on a tie net"
        }
        rewire $iterm $reference
    }
}

# A spare flip-flop keeps its clock, scan enable and scan chain, and takes
# its data and reset from the cone.
proc spare_flop {name pins} {
    set inst [spare_cell $name]
    foreach entry $pins {
        lassign $entry pin reference
        if {$pin ni {D RESET_B}} {
            error "patch: pin $pin of spare flip-flop $name is not rewired"
        }
        rewire [$inst findITerm $pin] $reference
    }
}

proc patch_connect {inst_name pin reference} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: $inst_name is not in the layout"
    }
    rewire [$inst findITerm $pin] $reference
}

source $::env(SPARE_PATCH)

# The nearest net of equal function with a free load
set crowded 0
foreach entry $chosen_pins {
    lassign $entry iterm names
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
    if {$best eq "NULL"} {
        incr crowded
    } elseif {$best ne [$iterm getNet]} {
        set first [$iterm getNet]
        touch $first
        $iterm disconnect
        $iterm connect $best
        touch $best

        # A net that the pin joined and left again has the pins it started
        # with, and keeps its wires. Release 1.4 routed such nets again, and
        # keeps its layout.
        set name [$first getName]
        if {[info exists ::env(KEEP_REJOINED_WIRES)] && [dict exists $start_pins $name]
                && [pin_names $first] eq [dict get $start_pins $name]} {
            dict unset touched $name
        }
    }
}
note "Spares used: [llength $used_spares]"
note "Pins on a net past the fanout limit, for want of one with room: $crowded"

