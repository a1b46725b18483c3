# ============================================================================
# pre_resize.tcl : release the SRAM pin cells before repair
# ============================================================================

# The cells under the SRAM pins are held FIRM through global placement only.
# Repair builds chains of buffers instead of trees into fixed loads, so they
# are released to it. Their group keeps them in the channel.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
