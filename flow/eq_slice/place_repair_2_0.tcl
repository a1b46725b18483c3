# ============================================================================
# place_repair_2_0.tcl : setup repair of the placed 2.0 slice
# ============================================================================

# Detailed placement reads the platform's RC file again after the design's,
# so the parasitics of 2.0 are set once more ahead of the repair.
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [file dirname [file normalize [info script]]]] common place_repair.tcl]
