# ============================================================================
# global_route_margin_2_0.tcl : setup margin of the repair on global routes
# ============================================================================

source [file join [file dirname [file normalize [info script]]] global_route_2_0.tcl]

# The stock repair on global routes reads its setup margin from
# SETUP_SLACK_MARGIN as it runs, and so do the repairs at the floorplan and
# behind the clock tree. Those two are left without one, since a margin
# there moved the placement and brought back overflow.
set ::env(SETUP_SLACK_MARGIN) $::env(GLOBAL_ROUTE_SETUP_MARGIN)
