# ============================================================================
# write_views.tcl : abstract and timing views at one corner
# ============================================================================

# One corner is loaded per session. With several loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
file mkdir $folder

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# The placed slice has no tree yet, so its clocks stay ideal.
set routed [string match 6_* $::env(STAGE)]
set ::clock_tree_built [expr {![string match 3_* $::env(STAGE)]}]
read_sdc $::env(VIEW_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    # The flow's rules give nominal wires. The slow and fast views take them
    # 11% heavier and lighter, the spread that the sign-off allows on IHP.
    set scale [dict get {slow 1.11 typ 1.00 fast 0.89} $corner]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $folder/$design.nominal.spef
    write_spef $nominal

    set channel [open $nominal]
    set text [read $channel]
    close $channel
    file delete $nominal
    if {![regsub {\*R_UNIT 1(\.0*)? OHM} $text "*R_UNIT $scale OHM" text] ||
        ![regsub {\*C_UNIT 1(\.0*)? PF} $text "*C_UNIT $scale PF" text]} {
        error "views: the SPEF has units other than 1 OHM and 1 PF"
    }
    set spef $folder/${design}_$corner.spef
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
    read_spef $spef
} else {
    estimate_parasitics -placement
}

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The model takes the clock insertion delay into its arcs, so the top can
# balance its tree against the slice's registers.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}

if {$::clock_tree_built} {
    report_clock_latency -digits 3
}
