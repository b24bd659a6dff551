# ============================================================================
# rdp_mem_func.sdc : functional mode constraints of rdp, memory derivative
# ============================================================================

# The memory derivative takes release 1.6's constraints, and make holds the
# body below equal to theirs. The port budgets in ns do not change with the
# memories or the outline.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 7.500  [get_ports core_clk]
create_clock -name axi_clk  -period 15.000 [get_ports axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -setup 0.450 [get_clocks axi_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk axi_clk}]

# Between the clocks
# The two clock pins may arrive up to 0.2 ns apart at the block boundary, which
# an aligned-pin analysis cannot see. The skew is added to the capturing
# clock's setup and hold uncertainty on every path from one clock to the other.
set_clock_uncertainty -from core_clk -to axi_clk  -setup 0.650
set_clock_uncertainty -from axi_clk  -to core_clk -setup 0.425
set_clock_uncertainty -from core_clk -to axi_clk  -hold  0.250
set_clock_uncertainty -from axi_clk  -to core_clk -hold  0.250

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test controls are held low in functional operation. This removes the scan
# multiplexers, the clock gate test enables and the reset bypass from timing.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set axi_reference  [at_mean_arrival axi_clk]

# Sample stream, 40% of core_clk
set sample_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set sample_outputs [get_ports s_axis_tready]
set_input_delay  {*}$core_reference -max 3.000 $sample_inputs
set_input_delay  {*}$core_reference -min 0.000 $sample_inputs
set_output_delay {*}$core_reference -max 3.000 $sample_outputs
set_output_delay {*}$core_reference -min 0.000 $sample_outputs

# Result stream, 50% of core_clk
set result_inputs  [get_ports m_axis_tready]
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay  {*}$core_reference -max 3.750 $result_inputs
set_input_delay  {*}$core_reference -min 0.000 $result_inputs
set_output_delay {*}$core_reference -max 3.750 $result_outputs
set_output_delay {*}$core_reference -min 0.000 $result_outputs

# Scan ports, 55% of core_clk
set scan_inputs  [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_reference -max 4.125 $scan_inputs
set_input_delay  {*}$core_reference -min 0.000 $scan_inputs
set_output_delay {*}$core_reference -max 4.125 $scan_outputs
set_output_delay {*}$core_reference -min 0.000 $scan_outputs

# Register port and interrupt, 55% of axi_clk
set register_inputs [get_ports {
    s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
    s_axil_rready
}]
set register_outputs [get_ports {
    s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
    s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq
}]
set_input_delay  {*}$axi_reference -max 8.250 $register_inputs
set_input_delay  {*}$axi_reference -min 0.000 $register_inputs
set_output_delay {*}$axi_reference -max 8.250 $register_outputs
set_output_delay {*}$axi_reference -min 0.000 $register_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset pin is asynchronous and is sampled as data by the first stage of
# its domain's two-stage synchronizer. Both are bounded at the 45% of a
# core_clk period that a 55% west-edge budget leaves inside the block, so each
# synchronizer sits as close to its pin as a timed register port would. The
# bound ends at registers, so that the test bypass never carries it through a
# reset net to an output port.
set_max_delay 3.375 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}] -to [all_registers]

# Neither pin has a timing relation to a clock, so neither has a hold
# requirement. The synchronizer resolves an edge that lands in its window.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
