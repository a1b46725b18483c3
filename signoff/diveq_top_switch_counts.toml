# ============================================================================
# diveq_top_switch_counts.toml : sign-off of the top after the ECO of 1.1
# ============================================================================

include = "signoff/diveq_top.limits.toml"
design  = "designs/diveq_top_switch_counts.json"
patience = 3

# The final layout is the routed top of release 1.0 with the patch. The
# netlist for equivalence is the patched RTL, synthesized again.
[files]
synth = "build/eco/switch_counts/synth/diveq_top.v"
def   = "build/eco/switch_counts/routed.def"
gds   = "build/eco/switch_counts/diveq_top.gds"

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

# The bench takes twelve runs: those of release 1.0 but qam, and
# switch_counts. qam tests only the slicers, which the ECO leaves as they
# are, and it counts here for coverage and mutants. make eco-bench runs both
# on the patched RTL and on the ECO's netlists.
[[extra_bench]]
top       = "diveq_tb"
files     = ["build/eco/switch_counts/source/tb/diveq_tb.sv"]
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
lef  = "build/eq_slice/abstract/eq_slice.lef"
gds  = "build/eq_slice/eq_slice.gds"
report = "build/signoff/eq_slice_full/report.json"
lib  = { slow = "build/eq_slice/abstract/eq_slice_slow.lib", typical = "build/eq_slice/abstract/eq_slice_typ.lib", fast = "build/eq_slice/abstract/eq_slice_fast.lib" }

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
# What the ECO keeps from release 1.0
# ----------------------------------------------------------------------------

[frozen]
start  = "build/diveq_top/routed.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO of the routed top; the exceptions are the old count cones that the patch leaves without load, and the six new flip-flops, which join the clock tree as sinks"

# The incrementers of the old wrapping counts of both carriers, which drive
# nothing once the new cones take over their registers' D pins; the new
# flip-flops (the count clear toggle, its two synchronizer stages, the edge
# detector's two stages and the command register); and the leaf buffer that
# clocks the five new core_clk flip-flops, since the leaves beside them are
# full.
except = [
    "_23340_", "_23341_", "_23342_", "_23343_", "_23344_", "_23345_", "_23346_", "_23347_",
    "_23348_", "_23349_", "_23350_", "_23351_", "_23352_", "_23353_", "_23354_", "_23356_",
    "_23357_", "_23358_", "_23359_", "_23360_", "_23361_", "_23362_", "_23363_", "_23364_",
    "_23365_", "_23366_", "_23367_", "_23368_", "_23369_", "_23370_",
    "u_ring_node.count_clear_toggle$_DFFE_PP0P_",
    "u_core_bridge.g_command[5].u_toggle_sync.stage1$_DFF_PP0_",
    "u_core_bridge.g_command[5].u_toggle_sync.stage2$_DFF_PP0_",
    "u_core_bridge.toggle_late[5]$_DFF_PP0_",
    "u_core_bridge.toggle_seen[5]$_DFF_PP0_",
    "u_core_bridge.command[5]$_DFF_PP0_",
    "eco_sc_clock_0",
]

# ----------------------------------------------------------------------------
# Targets of the ECO, derived from the size of the change in its run record
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 100

[[goal]]
figure = "cells_removed"
max    = 40

[[goal]]
figure = "cells_resized"
max    = 10

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 320
