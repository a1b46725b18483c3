# ============================================================================
# diveq_top_2_1.toml : sign-off of the top of release 2.1
# ============================================================================

include = "signoff/diveq_top_2_0.limits.toml"
design  = "designs/diveq_top_2_1.json"
patience = 3

[vars]
slice_report = "build/signoff/eq_slice_2_0/report.json"
slice_views  = "build/diveq_top_2_1/slice_views"

# The top of release 2.1 is the routed top of release 2.0, changed in its
# metal and via layers onto its spare cells. Its function is proved against
# the synthesized netlist of the release 2.1 RTL, and its slice is that of
# release 2.0, unchanged.
[files]
synth = "build/diveq_top_2_1/synth/diveq_top.v"
def   = "build/eco/metal_refresh/routed.def"
gds   = "build/eco/metal_refresh/diveq_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/diveq_top_2_0_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/diveq_top_2_0_shift.sdc"]

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The design takes the twelve runs of release 2.0 from the patched bench,
# each from the vectors of 2.1 where it has them and of 2.0 otherwise. The
# other runs of 2.0 and the six runs with core_clk stopped count here for
# coverage and mutants, the latter for the mutants of the new enable terms.
[[extra_bench]]
top       = "diveq_tb"
files     = ["build/release_2_1/source/tb/diveq_tb.sv", "build/release_2_1/source/tb/access_check.sv"]
plusargs  = ["+test=qam", "+test=deskew", "+test=ring_hold", "+test=dead_branch", "+test=deskew_deep",
             "+test=overrun", "+test=qam_fade", "+test=mse_restart", "+test=clock_stop", "+test=stop_force",
             "+test=stop_twice", "+test=stop_ring_reset", "+test=stop_core_reset", "+test=stop_commands"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Macros and the hardened slice
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The slice's timing views are written one corner a session from the layout
# and parasitics that the slice's sign-off judged, as the hand-off writes
# them (finding F17).
[[macro]]
name = "eq_slice"
lef  = "build/eq_slice_2_0/abstract/eq_slice.lef"
gds  = "build/eq_slice_2_0/eq_slice.gds"
report = "$slice_report"
lib  = { slow = "$slice_views/eq_slice_slow.lib", typical = "$slice_views/eq_slice_typ.lib", fast = "$slice_views/eq_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The stitched chains also rewire the slices' scan inputs, which the RTL drives from scan_in. A
# slice shifts only with scan_en at 1, so those inputs are held alike in both designs.
[[inserted]]
hold   = { scan_en = 0, "u_slice*/scan_in*" = 0, "u_slice*/ft_scan_up_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched through the slices after placement"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted at once, released through the two-stage synchronizer and two more stages of its own domain in top_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.config_busy", "u_ring_node.clear_toggle", "u_ring_node.count_clear_toggle",
          "u_ring_node.force_toggle", "u_ring_node.slip_toggle", "u_ring_reset.stage4", "u_core_bridge.core_busy"]
reason = "busy flags, command toggles and the ring's running state, each through a two-stage sync_cell in the receiving domain"

# Changed in release 2.1: the copy is also clocked at phase 24 of the
# bridge's count and in the cycle in which a command toggle arrives, always
# with the synchronized flag low, so the qualifier is unchanged.
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.ctrl", "u_ring_node.qam0", "u_ring_node.qam1", "u_ring_node.deskew",
          "u_ring_node.fade_thr", "u_ring_node.conv_thr", "u_ring_node.hyst", "u_ring_node.holdoff",
          "u_ring_node.leak"]
to     = ["u_core_bridge.config_core"]
reason = "configuration held in the ring domain, copied by the core only while its synchronized copy of config_busy is low: after the flag falls, at phase 24 of the bridge's count, and when a command toggle arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_core_bridge.snapshot_mse", "u_core_bridge.snapshot_status", "u_core_bridge.snapshot_switches"]
to     = ["u_ring_node.mse_copy", "u_ring_node.status_copy", "u_ring_node.switches_copy"]
reason = "core values held under core_busy, copied by the ring node only while its synchronized copy of core_busy is low"

# ----------------------------------------------------------------------------
# What the change keeps of the routed 2.0 top
# ----------------------------------------------------------------------------

# A metal-only change: every cell of the routed 2.0 top, spares and fill
# included, keeps its master and place, the clock tree keeps its cells and
# sinks, and TopVia2 and TopMetal2, which carry only the power grid, keep
# every shape.
[frozen]
start  = "build/diveq_top_2_0/routed.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["TopVia2", "TopMetal2"]
reason = "release 2.1 is a metal-only change of the routed 2.0 top on its spare cells: no cell is added, removed, moved or resized, and only wires and vias below TopVia2 change"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The change's own count of nets (make check-held-wires-2_1, run h02): 14
# nets whose pins changed and 8 new nets. No other net may be routed again.
[[goal]]
figure = "nets_rerouted"
max    = 22

# ----------------------------------------------------------------------------
# Power of release 1.2 scaled to 150 MHz, the same energy per symbol
# ----------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 194.4
