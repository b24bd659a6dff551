# ----------------------------------------------------------------------------
# 6_detail_place.tcl : repair, legal placement and placed timing
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
load_stage 5_scan_stitch

read_constraints $::env(FLOW_SDC) 6_detail_place
check_constrained 6_detail_place
set_wire_estimates
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

# Electrical repair
estimate_parasitics -placement
repair_design
connect_supplies

# Legal placement
detailed_placement
check_placement -verbose

# Setup repair
estimate_parasitics -placement
repair_timing -setup
connect_supplies
detailed_placement
check_placement -verbose

# Timing
estimate_parasitics -placement
report_clock_slacks 6_detail_place
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $flow_out/reports/6_detail_place.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $flow_out/reports/6_detail_place.hold.rpt

# Lag loop and SRAM read path
set lag_ends [get_pins -hierarchical {u_correlator.lag*.u_lag.accumulator*/D}]
set srams    [get_cells {u_sample_store.pair?*?.u_*.u_macro u_sum_store.buffer?*?.u_macro.u_macro}]
set macro_count [llength [lsearch -all -exact [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] isBlock }] 1]]
if {[llength $lag_ends] == 0 || [llength $srams] != $macro_count} { flow_fail "lag accumulators or SRAMs not found" }
report_checks -path_delay max -to $lag_ends -group_path_count 3 -fields {slew capacitance fanout} -digits 3 \
    > $flow_out/reports/6_detail_place.lag_loop.rpt
report_checks -path_delay max -from $srams -group_path_count 3 -fields {slew capacitance fanout} -digits 3 \
    > $flow_out/reports/6_detail_place.sram_read.rpt
report_design_area

# Supply
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $flow_out/reports/6_detail_place.$net.rpt} result]} {
        flow_fail "power grid check failed on $net: $result"
    }
}

save_stage 6_detail_place

# Congestion
# Measured only, after the database is saved.
global_route -allow_congestion -verbose -congestion_report_file $flow_out/reports/6_detail_place.congestion.rpt
