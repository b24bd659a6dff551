# Bourget-RDP correlator block, derivative of release 1.6 with four sample SRAMs in a smaller outline: limits from the specification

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
period_ns      = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func"]
period_ns      = 15.0
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name           = ["core_clk", "axi_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Sample stream, south edge, core_clk
[[timing.port]]
name       = ["s_axis_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Result stream, south edge, core_clk
[[timing.port]]
name       = ["m_axis_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# West edge: register port, interrupt, scan
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 55]
output_pct = [0, 55]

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
# Outline of the memory derivative
# ---------------------------------------------------------------------------

# At most 1,848,000 um2, 12.0% below the 2,100 x 1,000 um die of release 1.6
[[goal]]
figure = "die_area_um2"
max    = 1848000

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Workload power, as releases 1.3 to 1.6: 15% below release 1.1's 60.12 mW
[[goal]]
figure = "power_mw"
max    = 51.0
