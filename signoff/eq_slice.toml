# ============================================================================
# eq_slice.toml : sign-off configuration of the equalizer slice
# ============================================================================

include = "signoff/eq_slice.limits.toml"
design  = "designs/eq_slice.json"

[files]
synth = "build/eq_slice/synth/eq_slice.v"
def   = "build/eq_slice/place.def"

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
