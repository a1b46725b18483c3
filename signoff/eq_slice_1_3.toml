# ============================================================================
# eq_slice_1_3.toml : sign-off of the slice of release 1.3
# ============================================================================

include = "signoff/eq_slice.limits.toml"
design  = "designs/eq_slice_1_3.json"

# A frozen copy of the final layout, which make signoff-files-slice-1_3 writes.
# The function is proved against the synthesized netlist of release 1.2.
[files]
synth = "build/eq_slice_1_2/signoff/eq_slice.v"
def   = "build/eq_slice_1_3/signoff/final.def"
gds   = "build/eq_slice_1_3/signoff/eq_slice.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/eq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eq_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The bench of release 1.1 takes twelve runs: those of release 1.0 but qam,
# and switch_counts. qam counts here for coverage and mutants.
[[extra_bench]]
top       = "diveq_tb"
files     = ["build/recovery/source/rtl/diveq_top.sv", "build/recovery/source/rtl/top_combiner.sv",
             "build/recovery/source/rtl/top_core_bridge.sv", "build/recovery/source/rtl/top_feeder.sv",
             "build/recovery/source/rtl/top_fifo_read.sv", "build/recovery/source/rtl/top_fifo_write.sv",
             "build/recovery/source/rtl/top_mse.sv", "build/recovery/source/rtl/top_nearest_point.sv",
             "build/recovery/source/rtl/top_reset_sync.sv", "build/recovery/source/rtl/top_ring_node.sv",
             "build/recovery/source/rtl/top_slicer.sv", "build/recovery/source/rtl/top_station.sv",
             "build/recovery/source/rtl/top_switch_ctrl.sv", "build/recovery/source/rtl/sram_2p_256x32.sv",
             "build/recovery/source/tb/diveq_tb.sv"]
plusargs  = ["+test=qam"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The bench runs the slice where it stands, inside the top, beside the FIFOs.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets of the slice, from the bus plan
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 7.5

[[timing.port]]
name     = ["smp_*", "dec_*", "core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name      = ["eq_*"]
modes     = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name     = ["ring_in_*", "ring_rst_n"]
modes    = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name   = ["core_clk", "ring_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.config_busy", "u_ring_node.snap_toggle", "u_ring_node.tap_toggle",
          "u_crossing.core_busy", "u_crossing.core_running"]
reason = "single-bit flags and command toggles, each through a two-stage sync_cell in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.ring_config"]
to     = ["u_crossing.config_copy"]
reason = "configuration held in the ring domain, copied by the core only while its synchronized copy of config_busy is low"

[[crossing]]
scheme = "qualified"
from   = ["u_crossing.core_held"]
to     = ["u_ring_node.core_copy"]
reason = "core values held under core_busy, copied by the ring only while its synchronized copy of core_busy is low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode bypasses the reset synchronizers of the top; the slice has none, and keeps the port for one pin plan at both levels"

# ----------------------------------------------------------------------------
# What release 1.3 keeps from release 1.2
# ----------------------------------------------------------------------------

# Release 1.3 is built from the sources and settings of release 1.2, with
# spare cells set after global placement. The macro placement joins the
# tap read logic of release 1.2 east of the SRAM column (finding F3), so
# the global placement, the scan order and the repair differ from 1.2:
# kept with the spare cells as the only exception, logic shows 2,786
# changes, the scan input of nearly every flip-flop among them (run f02).
# Logic therefore is not kept, and the function rests on the equivalence
# check against the synthesized netlist of release 1.2.
[frozen]
start  = "build/eq_slice_1_2/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 replaces the slice of release 1.2 in place, so its outline, pins and pin order stay; placement, scan order and clock tree are new, and the function rests on equivalence with the synthesized netlist of release 1.2"

# ----------------------------------------------------------------------------
# Power target of release 1.2
# ----------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 37.6
