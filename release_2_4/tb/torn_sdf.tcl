# ============================================================================
# torn_sdf.tcl : delays of a routed level for the netlist bench
# ============================================================================

foreach library $::env(TORN_LIBS) {
    read_liberty $library
}

# A routed database, or a netlist with its top module
if {$::env(TORN_DB) ne ""} {
    read_db $::env(TORN_DB)
} else {
    read_verilog $::env(TORN_NETLIST)
    link_design $::env(TORN_TOP)
}

read_spef $::env(TORN_SPEF)
read_sdc $::env(TORN_SDC)
set_propagated_clock [all_clocks]

write_sdf -no_timestamp $::env(TORN_SDF)
