# =============================================================================
# rdp_mem.toml
# Sign-off of the memory derivative, release 1.7
# =============================================================================

include = "signoff/rdp_mem.limits.toml"
design  = "mem/design.json"

related_clocks = [["core_clk", "axi_clk"]]

# The layout's build folder, which a trial run can point elsewhere
[vars]
flow_out = "build/mem/flow"

# =============================================================================
# Built files
# =============================================================================

# The derivative is release 1.5's patched RTL with the sample store on two
# pairs, synthesized with release 1.3's settings, in a new layout.
[files]
synth = "build/mem/synth/rdp.v"
def   = "$flow_out/final.def"
gds   = "$flow_out/rdp.gds"

# =============================================================================
# Macros
# =============================================================================

# The kit's views of each macro: Liberty, LEF, GDS and CDL
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Release 1.6's sample macro, which the derivative places nowhere, is
# named so that the comparison with release 1.6's final layout can read it.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rdp_mem_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdp_mem_shift.sdc"]

# =============================================================================
# Pin checks
# =============================================================================

# The same testbench with checkers bound to the clock-gate and SRAM cells,
# which judge the clock pulses and SRAM accesses against the rules of the
# specification. The bench of design.json must stay at the ports, so the
# binds stand in a bench of their own. The derivative's own copies of the
# design bench, the SRAM watchers and the gate checker change only their
# tables: two pairs split at beat 512, the two new macro types, two
# landing gates and four sample macros. Not every run uses every FIFO
# entry, so each run lists its idle gates, and the gate checker requires
# every gate to pulse in one of its runs. A checker of the new wrappers'
# tie-offs stands beside them, since the kit's SRAM model ignores A_DLY.
[[extra_bench]]
top       = "rdp_tb"
files     = ["build/mem/src/tb/rdp_reference.sv", "build/mem/src/tb/rdp_pins.sv", "mem/bench/rdp_watch.sv", "mem/bench/rdp_lp_gates.sv", "mem/bench/rdp_mem_ties.sv", "mem/bench/rdp_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=random +seed=1 +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=random +seed=2 +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=extreme +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=stalls +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=tlast +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=reset_core +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=reset_axi +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=reset_both +seed=1 +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=registers +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=start_reset +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=threshold +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=detected_dwells +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=detected_stall +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=detected_continuous +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=detected_reset_core +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=detected_reset_axi +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=detected_read_edge +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=detected_held_read +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok", "+test=detected_reset_sweep +cases=build/mem/src/tests/cases/ +lp_gates_idle_ok"]

# =============================================================================
# Crossings
# =============================================================================

# In shift mode test_mode bypasses both synchronizers, so each reset pin
# reaches its domain's flops directly and scan controls them.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode routes each reset pin around its synchronizer for scan"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "each reset pin enters a two-stage synchronizer of its own domain"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement"

# =============================================================================
# Power
# =============================================================================

[power]
workload = "+test=workload +cases=build/mem/src/tests/cases/"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from axi_clk to core_clk flops"

[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[26]", "m_axis_tdata[27]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]", "s_axil_bresp", "s_axil_rresp"]
reason = "result word bits 31:26 are zero and every register response is OKAY, as the interface specifies"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb[3]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word-aligned and at most 22 bits wide, so the byte address bits, data bits 31:22 and their strobe are ignored"

# =============================================================================
# Slot of release 1.6
# =============================================================================

# The derivative is a new implementation in a smaller outline, so only its
# ports and the order of its pins along each edge are compared with release
# 1.6's final layout.
[frozen]
start  = "build/compact/flow/final.def"
keep   = ["ports", "pin_order"]
reason = "the derivative keeps release 1.6's ports and the order of its pins on the south and west edges in a new outline (specification, section 17)"

# =============================================================================
# Outline of the memory derivative
# =============================================================================

[[goal]]
figure = "die_width_um"
min    = 2100
max    = 2100

[[goal]]
figure = "die_height_um"
min    = 880
max    = 880
