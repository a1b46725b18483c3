# ============================================================================
# settings_2_0.tcl : layout settings of the top of release 2.0
# ============================================================================

# The layout is repeatable only at a fixed thread count.
set threads 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set fifo_macro RM_IHPSG13_2P_512x32_c2_bm_bist

set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $sram_dir/lef/$fifo_macro.lef \
    $::env(SLICE_LEF)]

set lib_files(slow) [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${fifo_macro}_slow_1p08V_125C.lib \
    $::env(SLICE_SLOW_LIB)]
set lib_files(fast) [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${fifo_macro}_fast_1p32V_m55C.lib \
    $::env(SLICE_FAST_LIB)]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Each carrier's feeder stands between its two FIFOs, which read the same
# address in the same cycle, and the gap holds its port B registers. The
# pair gap under the vertical channel keeps the scan pins.
set fifo_feeder_gap   75.0
set fifo_pair_gap_min 40.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The west port registers fill a region of 100 um, and the sample buses
# overflowed at its east edge.
set port_region_width 120.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Every third TopMetal1 pair, as in release 1.3. The via stacks of a strap
# close Metal3 and Metal5 tracks in every row of the strip, and with the
# slice of release 2.0 the pairs at x = 1,223.52 and 2,130.72 um stand in
# the busiest stretch of each carrier. Without them the first global route
# of the same placement fell from 71 edges over capacity to 9. The rails
# there are fed 453.6 um apart.
set strap_pitch 226.8
set strap_gaps  {1200 1260 2110 2170}
