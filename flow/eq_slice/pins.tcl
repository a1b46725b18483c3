# ============================================================================
# pins.tcl : slice pins, buses south and feedthroughs north
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set pitch $::env(PIN_PITCH)
set south [expr {[$die yMin] / double($dbu)}]
set north [expr {[$die yMax] / double($dbu)}]

# Bits of the named ports, most significant first, found in the netlist
proc port_bits {ports} {
    set block [ord::get_db_block]
    set bits {}
    foreach port $ports {
        if {[$block findBTerm $port] ne "NULL"} {
            lappend bits $port
            continue
        }
        set indexed {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^$port\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
                lappend indexed [list $index [$bterm getName]]
            }
        }
        if {![llength $indexed]} {
            error "pins: no port $port in the netlist"
        }
        foreach entry [lsort -integer -decreasing -index 0 $indexed] {
            lappend bits [lindex $entry 1]
        }
    }
    return $bits
}

proc place_edge_pin {name x y} {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x $y] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Groups, from the inner (east) end westwards
# ----------------------------------------------------------------------------

# Each bus bit sits on the south edge with its feedthrough partner beside it,
# and the far end of that feedthrough sits on the north edge straight above
# the bus bit. A north slice's bus pin then meets it across the channel.
#   name     bus ports                                  south          north
set groups {
    {ctl     {core_rst_n ring_rst_n scan_en test_mode}  ft_ctl_in      ft_ctl_out}
    {smp     {smp_valid smp_data}                       ft_smp_in      ft_smp_out}
    {eq      {eq_valid eq_data}                         ft_eq_out      ft_eq_in}
    {dec     {dec_valid dec_hold dec_data}              ft_dec_in      ft_dec_out}
    {ring_up {ring_in_valid ring_in_data}               ft_ring_up_in  ft_ring_up_out}
    {ring_dn {ring_out_valid ring_out_data}             ft_ring_dn_out ft_ring_dn_in}
    {scan_up {scan_in}                                  ft_scan_up_in  ft_scan_up_out}
    {scan_dn {scan_out}                                 ft_scan_dn_out ft_scan_dn_in}
}

# core_clk takes the south-east corner of the core.
set x [expr {[$core xMax] / double($dbu) - 4 * $pitch}]
place_edge_pin core_clk $x $south

foreach group $groups {
    lassign $group name bus_ports south_ports north_ports
    set bus_bits   [port_bits $bus_ports]
    set south_bits [port_bits $south_ports]
    set north_bits [port_bits $north_ports]
    if {[llength $bus_bits] != [llength $south_bits] || [llength $bus_bits] != [llength $north_bits]} {
        error "pins: group $name has [llength $bus_bits] bus bits against [llength $south_bits] and [llength $north_bits] feedthrough bits"
    }

    set x [expr {$x - 4 * $pitch}]
    foreach bus_bit $bus_bits south_bit $south_bits north_bit $north_bits {
        set x [expr {$x - $pitch}]
        place_edge_pin $bus_bit $x $south
        place_edge_pin $north_bit $x $north
        set x [expr {$x - $pitch}]
        place_edge_pin $south_bit $x $south
    }
}

# ring_clk closes the row, west of the ring and scan groups.
set x [expr {$x - 4 * $pitch}]
place_edge_pin ring_clk $x $south

# Every port must have been placed by the groups above.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: port [$bterm getName] belongs to no pin group"
    }
}
