# Bourget-RDP correlator block, 160 MHz grade: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size about 30,000 cells; the bar is twice that
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = ["core_clk", "axi_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The delays outside the block do not shrink with the period, so the
# budgets of the 133 MHz block stand in nanoseconds.

# Sample stream, south edge, core_clk
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0, 3.0]
output_ns = [0, 3.0]

# Result stream, south edge, core_clk
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0, 3.75]
output_ns = [0, 3.75]

# Scan ports carry no function in func: a fraction of core_clk
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0, 55]
output_pct = [0, 55]

# West edge: register port and interrupt, axi_clk
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0, 8.25]
output_ns = [0, 8.25]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 55]
output_pct = [0, 55]

# Drive and load at every port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

# Dwell interval in the sustained workload, less the lag passes
[[goal]]
figure = "dwell_overhead_cycles"
value  = "bench_dwell_cycles - 131072 / bench_lags"
max    = 700

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ---------------------------------------------------------------------------

# Die of 2,200 x 1,120 um, from 52% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min    = 2463000
max    = 2465000
