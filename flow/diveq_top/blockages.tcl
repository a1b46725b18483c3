# ============================================================================
# blockages.tcl : signal routing blockages over slices and FIFOs
# ============================================================================

# Each blockage lets supply wires through, so that the grid still reaches the macros.
proc block_signals {layer_name x1 y1 x2 y2} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set obstruction [odb::dbObstruction_create [ord::get_db_block] $layer $x1 $y1 $x2 $y2]
    $obstruction setExceptPGNetsObstruction
}

# Depth of the slice's signal pins from its south and north edges, by layer
set slice_master [[ord::get_db] findMaster $slice_macro]
set slice_height [$slice_master getHeight]
array unset pin_depth
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set depth [expr {min([$box yMax], $slice_height - [$box yMin])}]
            if {![info exists pin_depth($layer)] || $depth > $pin_depth($layer)} {
                set pin_depth($layer) $depth
            }
        }
    }
}

# Slices on every signal layer. A blockage over a slice pin would hide the pin from the router,
# so the pin layer stays open along the pin edges.
set pin_clearance [ord::microns_to_dbu 0.5]
foreach branch {0 1 2 3} {
    set box [slice_box $branch]
    foreach layer $signal_layers {
        set edge 0
        if {[info exists pin_depth($layer)]} {
            set edge [expr {$pin_depth($layer) + $pin_clearance}]
        }
        block_signals $layer [$box xMin] [expr {[$box yMin] + $edge}] [$box xMax] [expr {[$box yMax] - $edge}]
    }
}

# FIFOs above their own obstructions
foreach branch {0 1 2 3} {
    set box [fifo_box $branch]
    foreach layer {Metal5 TopMetal1} {
        block_signals $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
