# ============================================================================
# timing_model.tcl : slice timing view at one corner
# ============================================================================

# One corner is loaded per session. With several loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(HANDOFF_CORNER)

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock drivers
# ----------------------------------------------------------------------------

# A timing model can count a clock port's driving cell into every arc, so
# the constraints that it is written from must set none.
set written $::env(HANDOFF_WORK)/timing_model_$corner.sdc
write_sdc $written
set channel [open $written]
set text [read $channel]
close $channel
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        if {[regexp -line "^set_driving_cell .*\\\{$port\\\}\\\]\$" $text line]} {
            error "handoff: the view constraints drive the clock port $port: $line"
        }
    }
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The model takes the clock insertion delay into its arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUT)
