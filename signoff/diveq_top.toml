# ============================================================================
# diveq_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/diveq_top.limits.toml"
design  = "designs/diveq_top.json"
patience = 3

[files]
synth = "build/diveq_top/synth/diveq_top.v"
def   = "build/diveq_top/placed.def"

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
# Macros and the hardened slice
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "eq_slice"
lef  = "build/eq_slice/abstract/eq_slice.lef"
lib  = { slow = "build/eq_slice/abstract/eq_slice_slow.lib", typical = "build/eq_slice/abstract/eq_slice_typ.lib", fast = "build/eq_slice/abstract/eq_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"
