# eq_slice: limits from the specification of the equalizer slice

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

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.25]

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

# Outline at 51% starting utilization: 52% less one utilization point
[[goal]]
figure = "die_area_um2"
max    = 827000
