# ============================================================================
# place_spares.tcl : spare islands, then scan chains
# ============================================================================

set hook_dir [file dirname [file normalize [info script]]]
source $hook_dir/spares.tcl
source $hook_dir/scan_stitch.tcl
