# ============================================================================
# level_views.tcl : netlist and estimated parasitics of a layout
# ============================================================================

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_def $::env(CHECK_DEF)

write_verilog $::env(CHECK_NETLIST)

# Parasitics from the cell positions
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
