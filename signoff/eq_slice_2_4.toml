# ============================================================================
# eq_slice_2_4.toml : sign-off of the slice of release 2.4
# ============================================================================

include = "signoff/eq_slice_2_0.limits.toml"
design  = "designs/eq_slice_2_4.json"

# A frozen copy of the final layout, which make signoff-files-slice-2_4 writes
[files]
synth = "build/eq_slice_2_4/signoff/eq_slice.v"
def   = "build/eq_slice_2_4/signoff/final.def"
gds   = "build/eq_slice_2_4/signoff/eq_slice.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/eq_slice_2_2_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eq_slice_2_2_shift.sdc"]

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The design takes the twelve runs of release 2.0 from the 2.4 vectors. The
# other earlier runs, the six runs of 2.1, the six runs of the 2.2 mends,
# the three runs of 2.3 and the two runs of 2.4 count here for coverage and
# mutants. The bench runs the slice where it stands, inside the top. Every
# run takes the core period of 6.666 ns from the first clock of the design.
[[extra_bench]]
top       = "diveq_tb"
files     = ["release_2_4/rtl/diveq_top.sv", "release_2_4/rtl/top_combiner.sv",
             "release_2_4/rtl/top_core_bridge.sv", "release_2_4/rtl/top_feeder.sv",
             "release_2_4/rtl/top_fifo_read.sv", "release_2_4/rtl/top_fifo_write.sv",
             "release_2_4/rtl/top_mse.sv", "release_2_4/rtl/top_nearest_point.sv",
             "release_2_4/rtl/top_reset_sync.sv", "release_2_4/rtl/top_ring_node.sv",
             "release_2_4/rtl/top_slicer.sv", "release_2_4/rtl/top_station.sv",
             "release_2_4/rtl/top_switch_ctrl.sv", "release_2_4/rtl/sram_2p_512x32.sv",
             "release_2_4/tb/diveq_tb.sv", "release_2_4/tb/access_check.sv"]
plusargs  = ["+test=qam", "+test=deskew", "+test=ring_hold", "+test=dead_branch", "+test=deskew_deep",
             "+test=overrun", "+test=qam_fade", "+test=mse_restart", "+test=clock_stop", "+test=stop_force",
             "+test=stop_twice", "+test=stop_ring_reset", "+test=stop_core_reset", "+test=stop_commands",
             "+test=feed_start", "+test=sudden_loss", "+test=snap_ring_reset", "+test=tap_ring_reset",
             "+test=short_core_reset", "+test=snap_wrap", "+test=target_fade", "+test=dead_standby",
             "+test=delay_at_start", "+test=snap_unreported", "+test=tap_unreported"]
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

# The clock crossings are bounded by the functional core period. From
# release 2.2 the core reset also reaches the ring domain, and in the shift
# mode its bound is the 40 ns shift period, as at the top's reset ports.
[timing]
max_delay_ns = 40.0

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

# New in release 2.2: the ring side learns of a core reset from the reset
# itself, and no longer from the core's running flag. The port is otherwise
# a core_clk input, released by the top's synchronizer.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_ring_node.u_alive_sync.stage*"]
modes  = ["func"]
reason = "a reset synchronizer on ring_clk, whose core_alive falls at once with core_rst_n and rises two ring edges after its release"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "a test control, held low in functional operation, that gives the core reset port the clear of the ring's request registers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.config_busy", "u_ring_node.snap_toggle", "u_ring_node.tap_toggle",
          "u_crossing.core_busy"]
reason = "single-bit flags and command toggles, each through a two-stage sync_cell in the receiving domain"

# Changed in release 2.2: the configuration is read from its fields, since
# the sequence numbers are registers of their own.
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.step_size", "u_ring_node.epoch_length", "u_ring_node.snap_slot", "u_ring_node.snap_seq",
          "u_ring_node.tap_slot", "u_ring_node.tap_index", "u_ring_node.tap_seq"]
to     = ["u_crossing.config_copy"]
reason = "configuration held in the ring domain, copied by the core only while its synchronized copy of config_busy is low"

# Changed in release 2.2: the core reset no longer clears the held values.
[[crossing]]
scheme = "qualified"
from   = ["u_crossing.core_held"]
to     = ["u_ring_node.core_copy"]
reason = "core values with no reset, loaded only 25 core cycles after core_busy rises, and the core reset sets core_busy at once. The ring copies them only while its synchronized core_busy is low and core_up is high, so a core reset cannot tear the ring's copy"

# ----------------------------------------------------------------------------
# What the new run keeps of the routed 2.0 slice
# ----------------------------------------------------------------------------

[frozen]
start  = "build/eq_slice_2_0/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 is a new run of the slice with the floorplan, ports and pins of release 2.0, as release 2.2 is"

# ----------------------------------------------------------------------------
# Power goal of release 2.0
# ----------------------------------------------------------------------------

# The goal of release 1.2 at the same energy per symbol, scaled to 150 MHz
[[goal]]
figure = "power_mw"
max    = 42.3
