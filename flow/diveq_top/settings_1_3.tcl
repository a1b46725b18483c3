# ============================================================================
# settings_1_3.tcl : layout settings of the top of release 1.3
# ============================================================================

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Each TopMetal1 strap meets every rail of its net with a via stack from
# Metal1, and each stack takes about three Metal3 and three Metal5 tracks
# where it stands. Where the combiners' east-west buses cross the strip,
# the strap columns overflowed in global routing (run f01). The rails need
# far less: a rail fed every 226.8 um drops about 0.12 mV of the top's
# 12 mV, and about 1.1 mV over the 680 um that the gaps leave, so every
# third strap pair is kept, and none stands in those two stretches.
set strap_pitch 226.8
set strap_gaps  {680 1160 1940 2000}
