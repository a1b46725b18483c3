# ============================================================================
# settings_2_0.tcl : layout settings of the top of release 2.0
# ============================================================================

# The layout is repeatable only at a fixed thread count.
set threads 8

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

# Rows kept free of cells under the south slices' pin fields
set pin_field_rows 6

# Keep-outs in the gap between the FIFO pairs: at its two bottom corners
# and beside each FIFO's pin corner
set gap_corner_keepout 30.0
set gap_side_keepout   7.2

# Region of each sample station, centred on the clock trunk
set station_region_width  60.0
set station_region_height 80.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup margin of the repairs. On the routed layout the flow's extraction
# read at most 0.052 ns more slack than the sign-off's parasitics at any
# endpoint, and at most 0.020 ns within 1 ns of failing, so the margin of
# the earlier releases covers it.
set setup_margin 0.05

# Percent of each slew and load limit kept in hand by the repair behind the
# clock tree. The repair on global routes keeps none, so that only nets that
# grew by more than this get buffers there.
set repair_slew_margin 30
set repair_cap_margin  30

# Hold slack kept in hand behind the clock tree, above the margins of the
# route stage, so that the repair on global routes adds few buffers
set clock_hold_extra 0.05

# Moves of the setup repair on global routes. Cell moves there pushed cells
# into the carriers' stretches after the first global route.
set route_setup_moves {unbuffer sizeup swap buffer}

# Slew limit of the repairs, far under the cells' own 2.5 ns. A weak gate on
# a long net sits where a few femtofarads move its delay by tenths of a
# nanosecond, and such a net read 0.43 ns worse extracted than estimated.
set repair_max_slew 0.8

# Hold slack that the ECO on the routed top restores on the flow's
# extraction. The route leaves a few scan paths between registers that the
# power change put side by side under the +0.091 ns of the first pass, and
# the extraction reads hold within 0.003 ns of the sign-off (run g04).
set eco_hold_margin 0.10
set eco_hold_cell   sg13g2_dlygate4sd1_1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Every third TopMetal1 pair, as in release 1.3. The via stacks of a strap
# close Metal3 and Metal5 tracks in every row of the strip. With the slice of
# release 2.0 the pairs at x = 1,146.96, 2,054.16 and 2,280.96 um stand in
# the busiest stretch of each carrier, and every edge over capacity of the
# first layout lay in the first two of these columns (11 of 11). The rails
# of carrier 1's stretch are then fed 680.4 um apart, which release 1.3
# derived as about 1.1 mV of drop.
set strap_pitch 226.8
set strap_gaps  {1120 1180 2030 2090 2260 2320}
