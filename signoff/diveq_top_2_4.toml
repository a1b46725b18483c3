# ============================================================================
# diveq_top_2_4.toml : sign-off of the top of release 2.4
# ============================================================================

include = "signoff/diveq_top_2_0.limits.toml"
design  = "designs/diveq_top_2_4.json"
patience = 3

# The slice is that of release 2.4, with its sign-off record and the timing
# views written from it.
[vars]
slice_report = "build/signoff/eq_slice_2_4/report.json"
slice_views  = "build/diveq_top_2_4/slice_views"

# The top of release 2.4 is built from its sources through the whole flow
# of release 2.0, with the settings of release 2.3 and the slice of release
# 2.4 as its macro.
[files]
synth = "build/diveq_top_2_4/synth/diveq_top.v"
def   = "build/diveq_top_2_4/routed.def"
gds   = "build/diveq_top_2_4/diveq_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/diveq_top_2_2_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/diveq_top_2_2_shift.sdc"]

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The design takes the twelve runs of release 2.0 from the 2.4 vectors. The
# other earlier runs, the six runs of 2.1, the six runs of the 2.2 mends,
# the three runs of 2.3 and the two runs of 2.4 count here for coverage and
# mutants.
[[extra_bench]]
top       = "diveq_tb"
files     = ["release_2_4/tb/diveq_tb.sv", "release_2_4/tb/access_check.sv"]
plusargs  = ["+test=qam", "+test=deskew", "+test=ring_hold", "+test=dead_branch", "+test=deskew_deep",
             "+test=overrun", "+test=qam_fade", "+test=mse_restart", "+test=clock_stop", "+test=stop_force",
             "+test=stop_twice", "+test=stop_ring_reset", "+test=stop_core_reset", "+test=stop_commands",
             "+test=feed_start", "+test=sudden_loss", "+test=snap_ring_reset", "+test=tap_ring_reset",
             "+test=short_core_reset", "+test=snap_wrap", "+test=target_fade",
             "+test=dead_standby", "+test=delay_at_start", "+test=snap_unreported", "+test=tap_unreported"]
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
# them.
[[macro]]
name = "eq_slice"
lef  = "build/eq_slice_2_4/abstract/eq_slice.lef"
gds  = "build/eq_slice_2_4/eq_slice.gds"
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

# Changed in release 2.2: the core_rst_n port also reaches the ring node,
# and the released core reset reaches a reset synchronizer in each slice.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted at once, released through the two-stage synchronizer and two more stages of its own domain in top_reset_sync, and the core_rst_n port also through core_alive, the first of two sync_cells on ring_clk in the ring node"

[[crossing]]
scheme = "other"
from   = ["u_core_reset.stage4"]
to     = ["u_slice*.core_rst_n"]
modes  = ["func"]
reason = "inside each slice the released core reset reaches the ring domain only through its reset synchronizer on ring_clk, which the slice's own sign-off judges"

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
reason = "configuration held in the ring domain, copied by the core only while its synchronized copy of config_busy is low: after the flag falls, at phase 24 of the bridge's count, and when a command toggle arrives"

# Changed in release 2.2: the core reset no longer clears the snapshot.
[[crossing]]
scheme = "qualified"
from   = ["u_core_bridge.snapshot_mse", "u_core_bridge.snapshot_status", "u_core_bridge.snapshot_switches"]
to     = ["u_ring_node.mse_copy", "u_ring_node.status_copy", "u_ring_node.switches_copy"]
reason = "core values with no reset, loaded only 24 core cycles after core_busy rises, and the core reset sets core_busy at once. The ring node copies them only while its synchronized core_busy is low and its core_up, two sync_cells on ring_clk from the core_rst_n port, is high, and clears its copies while core_up is low"

# ----------------------------------------------------------------------------
# What the new run keeps of the routed 2.0 top
# ----------------------------------------------------------------------------

[frozen]
start  = "build/diveq_top_2_0/routed.def"
keep   = ["ports"]
reason = "release 2.4 is a new run of the top with the floorplan scripts of release 2.0, as releases 2.2 and 2.3 are, which derive the strip from the cell area at the starting utilization and place the pins by connectivity, so its outline and pins follow the new netlist while its ports stay those of release 2.0"

# ----------------------------------------------------------------------------
# Power of release 1.2 scaled to 150 MHz, the same energy per symbol
# ----------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 194.4
