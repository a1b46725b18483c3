# eq_slice_2_0: limits from the specification of the equalizer slice, release 2.0
# (the 25 Mbaud speed grade, core clock at 150 MHz)

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is 18,000 cells; the ceiling is twice that.
cells = 36000

[limits]
# 3% per rail shared between the levels: 2.0% inside the slice, 1.0% in the top.
ir_drop_pct = 2.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# 150 MHz, rounded down to the picosecond
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 6.666
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz
[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# Outline at 51% starting utilization, 52% less one utilization point, from
# the frozen 2.0 netlist (865,077 um2), rounded up to the thousand
[[goal]]
figure = "die_area_um2"
max    = 866000
