# diveq_top_2_0: limits from the specification of the diversity equalizer,
# release 2.0 (the 25 Mbaud speed grade, core clock at 150 MHz)

kind = "block"
kit  = "ihp-sg13g2"

# Planned size of the top's own logic is 13,000 cells; the ceiling is twice that.
cells = 26000

[limits]
# 3% per rail shared between the levels: 1.0% in the top, 2.0% inside a slice.
ir_drop_pct = 1.0

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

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
# Ports
# ---------------------------------------------------------------------------

# West sample inputs
[[timing.port]]
name     = ["smp*"]
modes    = ["func"]
input_ns = [0.0, 3.0]

# East soft-symbol outputs
[[timing.port]]
name      = ["sym*"]
modes     = ["func"]
output_ns = [0.0, 3.4]

# North register ring
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan ports in functional mode
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port during scan shift at 25 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Clock drivers
[[timing.port]]
name   = ["core_clk", "ring_clk"]
driver = "sg13g2_buf_8"

# Drivers and loads of every other port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# Sustained rate of the slower carrier in the workload run, in kbaud (25.0 Mbaud)
[[goal]]
figure = "bench_kbaud_min"
min    = 25000

# Longest switch in the workload run, from its trigger to the end of the crossfade
[[goal]]
figure = "bench_switch_cycles_max"
max    = 50000

# Outline around slices at their die-area goal, with the strip at 51%, the
# channels, FIFO row, band and margins: 52% less one utilization point at
# both levels, from the frozen 2.0 netlists (5,088,612 um2), rounded up to
# the thousand
[[goal]]
figure = "die_area_um2"
max    = 5089000
