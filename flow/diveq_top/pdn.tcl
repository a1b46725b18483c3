# ============================================================================
# pdn.tcl : rails, TopMetal straps and macro grids of the top
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Channel and band centres from the core's corner
set core      [[ord::get_db_block] getCoreArea]
set channel_x [ord::dbu_to_microns [expr {([[slice_box 1] xMax] + [[slice_box 3] xMin]) / 2 - [$core xMin]}]]
set channel_y [ord::dbu_to_microns [expr {([[slice_box 0] yMax] + [[slice_box 1] yMin]) / 2 - [$core yMin]}]]
set band_y    [ord::dbu_to_microns [expr {([[slice_box 1] yMax] + [ord::microns_to_dbu $slice_halo] + [$core yMax]) / 2 - [$core yMin]}]]

# TopMetal1 pairs repeat every 75.6 um, and one pair is centred on the vertical channel.
set tm1_width   2.2
set tm1_spacing 5.0
set tm1_pitch   $strap_pitch
set tm1_offset  [format %.2f [expr {fmod($channel_x - ($tm1_width + $tm1_spacing) / 2, $tm1_pitch)}]]

# TopMetal2 pairs are centred on the horizontal channel and on the band, at the pitch nearest 60 um,
# with the straps of a pair tm2_pair_spacing apart.
set tm2_width   6.0
set tm2_spacing $tm2_pair_spacing
set tm2_steps   [expr {max(1, round(($band_y - $channel_y) / 60.0))}]
set tm2_pitch   [format %.2f [expr {($band_y - $channel_y) / $tm2_steps}]]
set tm2_offset  [format %.2f [expr {fmod($channel_y - ($tm2_width + $tm2_spacing) / 2, $tm2_pitch)}]]

# The core grid must not run TopMetal1 over a slice, so the slices are walled off on that layer
# while the grid is built. The signal blockages take the place of the walls afterwards.
set walls {}
foreach branch {0 1 2 3} {
    set box [slice_box $branch]
    lappend walls [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer TopMetal1] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
if {![llength $strap_gaps]} {
    add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
        -pitch $tm1_pitch -offset $tm1_offset
} else {
    # Each pair on the pitch that stays clear of the gaps is drawn alone, at
    # a pitch wider than the core.
    set strap_core_left  [ord::dbu_to_microns [$core xMin]]
    set strap_core_width [ord::dbu_to_microns [$core dx]]
    for {set strap_offset $tm1_offset} {$strap_offset + $tm1_width * 2 + $tm1_spacing < $strap_core_width} {set strap_offset [expr {$strap_offset + $tm1_pitch}]} {
        set strap_left  [expr {$strap_core_left + $strap_offset}]
        set strap_right [expr {$strap_left + 2 * $tm1_width + $tm1_spacing}]
        set strap_clear 1
        foreach {strap_gap_left strap_gap_right} $strap_gaps {
            if {$strap_right > $strap_gap_left && $strap_left < $strap_gap_right} {
                set strap_clear 0
            }
        }
        if {$strap_clear} {
            add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
                -pitch [format %.2f [expr {2 * $strap_core_width}]] -offset [format %.2f $strap_offset]
        }
    }
}
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
    -pitch $tm2_pitch -offset $tm2_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The slices bring their own TopMetal1 straps as supply pins, and the top only lands vias on them.
define_pdn_grid -name slice -macro -cells $slice_macro -grid_over_boundary
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# FIFOs
# ----------------------------------------------------------------------------

# Metal5 straps cross the Metal4 pins of VDD!, VDDARRAY! and VSS! over the whole macro height.
define_pdn_grid -name fifo -macro -cells $fifo_macro -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid fifo -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 2.0
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}

pdngen

foreach wall $walls {
    odb::dbObstruction_destroy $wall
}
