# ============================================================================
# pins_2_0.tcl : top-level pins of the 2.0 top by interface
# ============================================================================

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

# Edges of the strip, the channel and the FIFO gap
set strip_bottom [[[ord::get_db_block] getCoreArea] yMin]
set strip_top    [[slice_box 0] yMin]
set channel_west [[slice_box 1] xMax]
set channel_east [[slice_box 3] xMin]
set gap_west     [[fifo_box 1] xMax]
set gap_east     [[fifo_box 2] xMin]
set fifo_top     [expr {[[fifo_box 0] yMax] + [ord::microns_to_dbu $fifo_halo_pins]}]

# West edge
set clock_top [expr {$strip_bottom + [ord::microns_to_dbu 10]}]
set_io_pin_constraint -pin_names core_clk -region left:[microns $strip_bottom]-[microns $clock_top]

set west core_rst_n
foreach branch {0 1 2 3} {
    set bus [concat [port_names smp${branch}_data*] smp${branch}_valid]
    set_io_pin_constraint -group -order -pin_names $bus
    set west [concat $west $bus]
}
# The data pins stand above the FIFO row, whose edge gap is left to the clock.
set_io_pin_constraint -pin_names $west -region left:[microns $fifo_top]-[microns $strip_top]

# East edge
set east {}
foreach carrier {0 1} {
    set bus [concat [port_names sym${carrier}_data*] sym${carrier}_valid]
    set_io_pin_constraint -group -order -pin_names $bus
    set east [concat $east $bus]
}
set_io_pin_constraint -pin_names $east -region right:[microns $fifo_top]-[microns $strip_top]

# North edge at the channel. The placer may put a pin on either end of its range, which is a slice
# edge here, so the range stands one track pair inside the channel.
set channel_inset [ord::microns_to_dbu 0.96]
set north [concat ring_clk ring_rst_n [port_names ring_in_*] [port_names ring_out_*]]
set_io_pin_constraint -pin_names $north \
    -region top:[microns [expr {$channel_west + $channel_inset}]]-[microns [expr {$channel_east - $channel_inset}]]

# South edge between FIFO pairs
set south [concat scan_en test_mode [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -pin_names $south -region bottom:[microns $gap_west]-[microns $gap_east]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 0

# West pins spread
# The placer packs each sample bus two Metal3 tracks apart, which puts about
# 8.6 pin wires into a gcell row whose Metal3 keeps 8 tracks for the router,
# and those rows overflowed in the west port region. The west pins are set
# again in the placer's order, evenly over their whole range on whole tracks.
set pin_layer  [[ord::get_db_tech] findLayer $pin_layer_horizontal]
set pin_tracks [lsort -integer [[[ord::get_db_block] findTrackGrid $pin_layer] getGridY]]
set pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] == [[[ord::get_db_block] getDieArea] xMin] && [$bterm getName] in $west} {
        lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName] [$box dx] [$box dy]]
    }
}
set pins [lsort -integer -index 0 $pins]
set free {}
foreach y $pin_tracks {
    if {$y >= $fifo_top && $y <= $strip_top} {
        lappend free $y
    }
}
set step [expr {([llength $free] - 1) / ([llength $pins] - 1)}]
set first [expr {([llength $free] - 1 - $step * ([llength $pins] - 1)) / 2}]
set index $first
foreach pin $pins {
    lassign $pin y name width height
    place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size [list [microns $width] [microns $height]] \
        -location [list [microns [expr {$width / 2}]] [microns [lindex $free $index]]]
    incr index $step
}
puts "West pins: [llength $pins] pins [microns [expr {[lindex $free $step] - [lindex $free 0]}]] um apart"
