# ============================================================================
# diveq_top_1_3.toml : sign-off of the top of release 1.3
# ============================================================================

include = "signoff/diveq_top.limits.toml"
design  = "designs/diveq_top_1_3.json"
patience = 3

[vars]
slice_report = "build/signoff/eq_slice_1_3/report.json"

# The top of release 1.3 is built from the sources of release 1.2 through
# the whole flow, with the slice of release 1.3 as its macro. Its function
# is proved against the synthesized netlist of release 1.2.
[files]
synth = "build/diveq_top_1_2/synth/diveq_top.v"
def   = "build/diveq_top_1_3/routed.def"
gds   = "build/diveq_top_1_3/diveq_top.gds"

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

# The bench of release 1.1 takes twelve runs: those of release 1.0 but qam,
# and switch_counts. qam counts here for coverage and mutants.
[[extra_bench]]
top       = "diveq_tb"
files     = ["build/recovery/source/tb/diveq_tb.sv"]
plusargs  = ["+test=qam"]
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
# What release 1.3 keeps from release 1.2
# ----------------------------------------------------------------------------

# Release 1.3 is built from the sources and settings of release 1.2, with
# spare cells set after global placement and fewer supply straps over the
# strip (finding F3). Its synthesis reads the views of the 1.3 slice, and
# its placement and scan order are new: kept with the spare cells as the
# only exception, logic shows 2,195 changes, registers' scan inputs and the
# mapping of the combiners among them (run f02). Logic therefore is not
# kept, and the function rests on the equivalence check against the
# synthesized netlist of release 1.2.
[frozen]
start  = "build/diveq_top_1_2/routed.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 replaces the top of release 1.2 in place, so its outline, ports, pins and pin order stay; placement, scan order and clock tree are new, and the function rests on equivalence with the synthesized netlist of release 1.2"

# ----------------------------------------------------------------------------
# Power target of release 1.2, 10% below the 192.1 mW of release 1.1 (run m05)
# ----------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 172.8
