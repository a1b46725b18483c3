# ============================================================================
# constraints.tcl : one mode's constraints, resolved on a signed-off layout
# ============================================================================

# Every corner is loaded, so that the port budgets take as reference the
# register whose clock arrival lies nearest the mean at all of them.
set corners $::env(HANDOFF_CORNERS)

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}
read_def $::env(HANDOFF_DEF)
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------------------

# With several corners loaded, the writer names the first corner's library
# in each driving cell. That name is taken out, so that every corner finds
# the cell in its own library, as with the constraints read.
set out $::env(HANDOFF_OUT)
write_sdc $out.new
set channel [open $out.new]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $out w]
puts -nonewline $channel $text
close $channel
file delete $out.new
