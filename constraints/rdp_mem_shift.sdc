# ============================================================================
# rdp_mem_shift.sdc : scan shift constraints of rdp, memory derivative
# ============================================================================

# The memory derivative takes release 1.6's constraints, and make holds the
# body below equal to theirs. The port budgets in ns do not change with the
# memories or the outline.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 40.000 [get_ports core_clk]
create_clock -name axi_clk  -period 40.000 [get_ports axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 1.200 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk axi_clk}]

# Between the clocks
# The 0.2 ns pin skew between the two clocks holds in every mode. It is added
# to setup and hold uncertainty of the paths from one clock to the other,
# which matters for hold at the chain lockups.
set_clock_uncertainty -from core_clk -to axi_clk  -setup 1.400
set_clock_uncertainty -from axi_clk  -to core_clk -setup 1.400
set_clock_uncertainty -from core_clk -to axi_clk  -hold  0.250
set_clock_uncertainty -from axi_clk  -to core_clk -hold  0.250

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode is held high for the whole scan test. The clock gates then pass
# the clock while scan_en is high, and each internal reset follows its pin.
# scan_en itself stays a timed input.
set_case_analysis 1 [get_ports test_mode]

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

# Streams and scan ports, 55% of core_clk
set core_inputs [get_ports {
    s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready
    scan_in[*] scan_en test_mode
}]
set core_outputs [get_ports {
    s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[*]
}]
set_input_delay  {*}$core_reference -max 22.000 $core_inputs
set_input_delay  {*}$core_reference -min 0.000  $core_inputs
set_output_delay {*}$core_reference -max 22.000 $core_outputs
set_output_delay {*}$core_reference -min 0.000  $core_outputs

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
set_input_delay  {*}$axi_reference -max 22.000 $register_inputs
set_input_delay  {*}$axi_reference -min 0.000  $register_inputs
set_output_delay {*}$axi_reference -max 22.000 $register_outputs
set_output_delay {*}$axi_reference -min 0.000  $register_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset pin is asynchronous. In test mode it drives its domain's reset
# net directly as well as the synchronizer. The paths to registers are bounded
# at the 18 ns that a 55% port budget leaves inside the 40 ns shift cycle. A
# path on to an output port through a reset net is left untimed, because the
# tester holds the resets still while it shifts.
set_max_delay 18.000 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}] -to [all_registers]

# Neither pin has a timing relation to a clock, so neither has a hold
# requirement. The tester holds both resets still while it shifts.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
