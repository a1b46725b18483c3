# ============================================================================
# eq_slice_2_0.toml : sign-off of the slice of release 2.0
# ============================================================================

include = "signoff/eq_slice_2_0.limits.toml"
design  = "designs/eq_slice_2_0.json"

# A frozen copy of the final layout, which make signoff-files-slice-2_0 writes
[files]
synth = "build/eq_slice_2_0/signoff/eq_slice.v"
def   = "build/eq_slice_2_0/signoff/final.def"
gds   = "build/eq_slice_2_0/signoff/eq_slice.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/eq_slice_2_0_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eq_slice_2_0_shift.sdc"]

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The twelve runs of the design's bench are those of release 1.4. The other
# earlier runs and qam count here for coverage and mutants. Every run takes
# the core period of 6.666 ns from the first clock of the design.
[[extra_bench]]
top       = "diveq_tb"
files     = ["release_2_0/rtl/diveq_top.sv", "release_2_0/rtl/top_combiner.sv",
             "release_2_0/rtl/top_core_bridge.sv", "release_2_0/rtl/top_feeder.sv",
             "release_2_0/rtl/top_fifo_read.sv", "release_2_0/rtl/top_fifo_write.sv",
             "release_2_0/rtl/top_mse.sv", "release_2_0/rtl/top_nearest_point.sv",
             "release_2_0/rtl/top_reset_sync.sv", "release_2_0/rtl/top_ring_node.sv",
             "release_2_0/rtl/top_slicer.sv", "release_2_0/rtl/top_station.sv",
             "release_2_0/rtl/top_switch_ctrl.sv", "release_2_0/rtl/sram_2p_512x32.sv",
             "release_2_0/tb/diveq_tb.sv", "release_2_0/tb/access_check.sv"]
plusargs  = ["+test=qam", "+test=deskew", "+test=ring_hold", "+test=dead_branch", "+test=overrun",
             "+test=qam_fade", "+test=mse_restart"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The bench runs the slice where it stands, inside the top, beside the FIFOs.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets of the slice, from the bus plan
# ----------------------------------------------------------------------------

# The clock crossings are bounded by the functional core period.
[timing]
max_delay_ns = 6.666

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
# Power goal of release 2.0
# ----------------------------------------------------------------------------

# The goal of release 1.2 at the same energy per symbol, scaled to 150 MHz
[[goal]]
figure = "power_mw"
max    = 42.3
