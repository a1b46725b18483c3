# ============================================================================
# config.tcl : layout settings of the top level
# ============================================================================

set design       diveq_top
set threads      6
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set slice_macro  eq_slice
set fifo_macro   RM_IHPSG13_2P_256x32_c2_bm_bist

set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $sram_dir/lef/$fifo_macro.lef \
    $::env(SLICE_LEF)]

# The kit has no FIFO view at -40 C, so the fast corner takes the -55 C one.
set corners {slow fast}
set lib_files(slow) [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${fifo_macro}_slow_1p08V_125C.lib \
    $::env(SLICE_SLOW_LIB)]
set lib_files(fast) [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${fifo_macro}_fast_1p32V_m55C.lib \
    $::env(SLICE_FAST_LIB)]

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_cells      {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name          CoreSite
set core_margin        17.5
set strip_utilization  0.52
set channel_horizontal 30.0
set band_rows          3
set slice_halo         2.0

# FIFO halos: the pin edge faces north and keeps room for the pin wires. The
# pinless sides take only what spacing needs, and the FIFOs stand on the
# south core edge. The gap between the pairs is what remains of the row.
set fifo_halo_pins     10.0
set fifo_halo_side     2.0
set fifo_edge_gap      10.0
set fifo_pair_gap_min  40.0

# The east column is mirrored, so its Metal4 pins fall on the track grid only when the vertical
# channel is a whole number of 0.48 um tracks: 62 tracks.
set channel_vertical   29.76

# Global routes start at Metal2, as Metal1 holds the rails and the pin access.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set route_layers  Metal2-TopMetal1

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.60
set port_region_width 100.0
set reset_region_width 60.0

# Chains 0 to 3 run on core_clk and chain 4 on ring_clk.
set scan_chains      5
set scan_ring_chain  4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds the tree as well.
set clock_root_cell   sg13g2_buf_16
set clock_trunk_cell  sg13g2_buf_8
set clock_tree_cells  {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_trim_cell   sg13g2_buf_2
set clock_cluster     8
set clock_trunk_step  400.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin     0.05
set hold_margin      0.05
set fifo_hold_margin 0.10
set port_hold_margin 0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set antenna_cell sg13g2_antennanp
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Metal2 holds most of the pin access, so it keeps the most room.
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set strap_pitch 75.6
set strap_gaps  {}

# Distance between the VDD and VSS straps of a TopMetal2 pair. The 6.0 um
# straps are wider than 5.0 um and run the whole die, so the kit's
# recommended rule TM2.bR asks 5.0 um beside them; the 3.0 um kept here for
# the layouts of releases 1.0 to 2.3 is below it.
set tm2_pair_spacing 3.0

# ----------------------------------------------------------------------------
# Settings of a later release
# ----------------------------------------------------------------------------

if {[info exists ::env(TOP_SETTINGS)]} {
    source $::env(TOP_SETTINGS)
}
