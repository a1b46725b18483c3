# ============================================================================
# settings_2_3.tcl : layout settings of the top of release 2.3
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings_2_0.tcl]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder drives the sink clusters with the largest buffer that it
# may use. The 2.2 top's trees held 566 sg13g2_buf_16, and its workload
# power was 195.28 mW. Without sg13g2_buf_16 and sg13g2_buf_8 the leaves
# take sg13g2_buf_4, and the same netlist read 192.52 mW with no loss of
# setup slack (run n01).
set clock_tree_dont_use  {sg13g2_buf_16 sg13g2_buf_8}
set clock_tree_root_cell sg13g2_buf_4
