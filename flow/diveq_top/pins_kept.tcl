# ============================================================================
# pins_kept.tcl : signal pins of a released top, placed again
# ============================================================================

# Each signal pin takes the layer, shape and place that it has in the DEF of
# the released top (KEEP_PINS_DEF), so that edge, order and position stay.
# Where the die is derived again with a new height, the pins of the north
# edge move with that edge, and those of the east edge with a new width.
set kept_def [open $::env(KEEP_PINS_DEF)]
set kept_text [read $kept_def]
close $kept_def

regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $kept_text -> kept_x0 kept_y0 kept_x1 kept_y1
set die [[ord::get_db_block] getDieArea]
set shift_x [expr {[$die xMax] - $kept_x1}]
set shift_y [expr {[$die yMax] - $kept_y1}]

set pins_start [string first "\nPINS " $kept_text]
set pins_end   [string first "\nEND PINS" $kept_text]
set kept_pins  [string range $kept_text $pins_start $pins_end]

set placed 0
foreach entry [split $kept_pins ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*USE SIGNAL} $entry -> name]} {
        continue
    }
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]} {
        error "pins_kept: no shape for pin $name"
    }
    if {![regexp {PLACED \( (-?\d+) (-?\d+) \) N} $entry -> px py]} {
        error "pins_kept: pin $name is not placed with orientation N"
    }
    set center_x [expr {$px + ($x0 + $x1) / 2}]
    set center_y [expr {$py + ($y0 + $y1) / 2}]
    if {$py + $y1 >= $kept_y1} {
        set center_y [expr {$center_y + $shift_y}]
    }
    if {$px + $x1 >= $kept_x1} {
        set center_x [expr {$center_x + $shift_x}]
    }
    place_pin -pin_name $name -layer $layer -placed_status \
        -location [list [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y]] \
        -pin_size [list [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
    incr placed
}

set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$placed != $signal_ports} {
    error "pins_kept: $placed pins placed from $::env(KEEP_PINS_DEF), the netlist has $signal_ports signal ports"
}
puts "pins_kept: $placed pins from $::env(KEEP_PINS_DEF), north edge moved by [ord::dbu_to_microns $shift_y] um"
