# ============================================================================
# pdn.tcl : slice power grid from Metal1 rails to TopMetal1
# ============================================================================

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the slice's supply pins. The top crosses them with
# its TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes. Metal5
# straps across them reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::env(SRAM_CELL) -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 10.00 -offset 2.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
