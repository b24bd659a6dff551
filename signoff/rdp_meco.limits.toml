# Bourget-RDP correlator block, detection summary by metal-only change of the spare-cell base: limits from the specification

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
# Outline, fixed at RTL freeze
# ---------------------------------------------------------------------------

# Die of 2,200 x 1,120 um, from 52% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min    = 2463000
max    = 2465000

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Workload power, as releases 1.3 and 1.4: 15% below release 1.1's 60.12 mW
[[goal]]
figure = "power_mw"
max    = 51.0
