# ============================================================================
# timing_model.tcl : timing view of a level at one corner
# ============================================================================

# One corner is loaded per session. With several loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top.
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
# Drivers
# ----------------------------------------------------------------------------

# A timing model counts a port's driving cell into its arcs, that of a clock
# port into every arc, and a driver read in one corner's session names that
# corner's library. The constraints that it is written from must set none.
set written $::env(HANDOFF_WORK)/$::env(HANDOFF_LIBRARY).sdc
write_sdc $written
set channel [open $written]
set text [read $channel]
close $channel
if {[regexp -line {^set_driving_cell .*$} $text line]} {
    error "handoff: the view constraints set a driving cell: $line"
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The model takes the clock insertion delay into its arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUT)
