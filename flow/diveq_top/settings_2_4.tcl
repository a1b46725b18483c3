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

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The VDD and VSS straps of each TopMetal2 pair stand 5.0 um apart, the
# space that the kit's rule TM2.bR asks beside a line wider than 5.0 um over
# a parallel run of more than 50 um. The straps keep their width of 6.0 um
# and their pitch, so each rail keeps its resistance.
set tm2_pair_spacing 5.0
