# ============================================================================
# diveq_top_1_4.toml : sign-off of the top of release 1.4
# ============================================================================

include = "signoff/diveq_top.limits.toml"
design  = "designs/diveq_top_1_4.json"
patience = 3

[vars]
slice_report = "build/signoff/eq_slice_1_3/report.json"

# The top of release 1.4 is the routed top of release 1.3, changed in its
# metal and via layers onto its spare cells. Its function is proved against
# the synthesized netlist of the release 1.4 RTL, and its slice is that of
# release 1.3, unchanged.
[files]
synth = "build/diveq_top_1_4/synth/diveq_top.v"
def   = "build/eco/metal_revertive/routed.def"
gds   = "build/eco/metal_revertive/diveq_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/diveq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/diveq_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The bench of release 1.4 takes twelve runs: the three new ones and nine of
# the earlier ones. The other earlier runs and qam count here for coverage
# and mutants, and run on the netlists in the own checks.
[[extra_bench]]
top       = "diveq_tb"
files     = ["build/release_1_4/source/tb/diveq_tb.sv"]
plusargs  = ["+test=qam", "+test=deskew", "+test=ring_hold", "+test=dead_branch"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Macros and the hardened slice
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "eq_slice"
lef  = "build/eq_slice_1_3/abstract/eq_slice.lef"
gds  = "build/eq_slice_1_3/eq_slice.gds"
report = "$slice_report"
lib  = { slow = "build/eq_slice_1_3/abstract/eq_slice_slow.lib", typical = "build/eq_slice_1_3/abstract/eq_slice_typ.lib", fast = "build/eq_slice_1_3/abstract/eq_slice_fast.lib" }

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

# CTRL bits 2 to 5 and their core copies, new in release 1.4, are spare
# flip-flops of the 1.3 top whose output nets carry the registers' names.
# They cross as the rest of the configuration does, and are listed ahead of
# it so that this entry takes them.
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.ctrl[2]", "u_ring_node.ctrl[3]", "u_ring_node.ctrl[4]", "u_ring_node.ctrl[5]"]
to     = ["u_core_bridge.config_core[100]", "u_core_bridge.config_core[101]", "u_core_bridge.config_core[102]",
          "u_core_bridge.config_core[103]"]
reason = "CTRL bits 2 to 5 held in the ring domain, copied by the core only while its synchronized copy of config_busy is low, as the rest of the configuration"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.ctrl", "u_ring_node.qam0", "u_ring_node.qam1", "u_ring_node.deskew",
          "u_ring_node.fade_thr", "u_ring_node.conv_thr", "u_ring_node.hyst", "u_ring_node.holdoff",
          "u_ring_node.leak"]
to     = ["u_core_bridge.config_core"]
reason = "configuration held in the ring domain, copied by the core only while its synchronized copy of config_busy is low"

[[crossing]]
scheme = "qualified"
from   = ["u_core_bridge.snapshot_mse", "u_core_bridge.snapshot_status", "u_core_bridge.snapshot_switches"]
to     = ["u_ring_node.mse_copy", "u_ring_node.status_copy", "u_ring_node.switches_copy"]
reason = "core values held under core_busy, copied by the ring node only while its synchronized copy of core_busy is low"

# ----------------------------------------------------------------------------
# What the change keeps of the routed 1.3 top
# ----------------------------------------------------------------------------

# A metal-only change: every cell of the routed 1.3 top, spares and fill
# included, keeps its master and place, the clock tree keeps its cells and
# sinks, and TopVia2 and TopMetal2, which carry only the power grid, keep
# every shape.
[frozen]
start  = "build/diveq_top_1_3/routed.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["TopVia2", "TopMetal2"]
reason = "release 1.4 is a metal-only change of the routed 1.3 top on its spare cells: no cell is added, removed, moved or resized, and only wires and vias below TopVia2 change"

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

# The change's own count of nets (make check-held-wires, run e03): 58 nets
# whose pins changed, 44 new nets and 8 spare flip-flop outputs renamed after
# their registers, which the comparison counts under their new names. No
# other net may be routed again.
[[goal]]
figure = "nets_rerouted"
max    = 110

# ----------------------------------------------------------------------------
# Power target of release 1.2, 10% below the 192.1 mW of release 1.1 (run m05)
# ----------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 172.8
