# ============================================================================
# write_netlist.tcl : Verilog netlist of a stage database
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_verilog $::env(STAGE_NETLIST)

# Copy without the ports that the RTL reference lacks
if {[info exists ::env(TRIMMED_NETLIST)]} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        regsub {\[[0-9]+\]$} [$bterm getName] {} port
        if {$port in $::env(TRIMMED_PORTS)} {
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog $::env(TRIMMED_NETLIST)
}
