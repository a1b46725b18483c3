# ============================================================================
# diveq_top_2_0.toml : sign-off of the top of release 2.0
# ============================================================================

include = "signoff/diveq_top_2_0.limits.toml"
design  = "designs/diveq_top_2_0.json"
patience = 3

[vars]
slice_report = "build/signoff/eq_slice_2_0/report.json"

# The top of release 2.0 is built from its sources through the whole flow,
# with the slice of release 2.0 as its macro. Its outline is new, so no
# earlier layout is kept.
[files]
synth = "build/diveq_top_2_0/synth/diveq_top.v"
def   = "build/diveq_top_2_0/routed.def"
gds   = "build/diveq_top_2_0/diveq_top.gds"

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

# The design takes the twelve runs of release 1.4. The earlier runs and
# the new deep deskew run count here for coverage and mutants.
[[extra_bench]]
top       = "diveq_tb"
files     = ["release_2_0/tb/diveq_tb.sv", "release_2_0/tb/access_check.sv"]
plusargs  = ["+test=qam", "+test=deskew", "+test=ring_hold", "+test=dead_branch", "+test=deskew_deep",
             "+test=overrun", "+test=qam_fade", "+test=mse_restart"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Macros and the hardened slice
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "eq_slice"
lef  = "build/eq_slice_2_0/abstract/eq_slice.lef"
gds  = "build/eq_slice_2_0/eq_slice.gds"
report = "$slice_report"
lib  = { slow = "build/eq_slice_2_0/abstract/eq_slice_slow.lib", typical = "build/eq_slice_2_0/abstract/eq_slice_typ.lib", fast = "build/eq_slice_2_0/abstract/eq_slice_fast.lib" }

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
# Power of release 1.2 scaled to 150 MHz, the same energy per symbol
# ----------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 194.4
