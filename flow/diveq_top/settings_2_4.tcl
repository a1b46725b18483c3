# ============================================================================
# settings_2_4.tcl : layout settings of the top of release 2.4
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings_2_3.tcl]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The placer swells cells in congested gcells until the global route's
# demand there is 0.9 of capacity, as the slice's placement has aimed since
# release 2.0, in place of 1.0. On the 2.4 netlist the strip's tightest
# area fell from 102% to 100% of what detailed routing can fill, and the
# global route's edges over capacity from 6 to 2 (run q02).
set place_route_target 0.9
