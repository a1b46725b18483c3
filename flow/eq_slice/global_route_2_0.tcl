# ============================================================================
# global_route_2_0.tcl : layer capacities for the slice of release 2.0
# ============================================================================

source [file join [file dirname [file normalize [info script]]] global_route.tcl]

# Holding back 55% of Metal2 in place of 60% left the wider slice of 2.0
# with no overflow, where 60% left one gcell edge a track over east of the
# SRAM column.
set_global_routing_layer_adjustment Metal2 0.55

# The router writes its congestion report only when some edge overflows.
# The report is emptied first, so that the congestion map never shows the
# overflow of an earlier run.
close [open $::env(REPORTS_DIR)/congestion.rpt w]
