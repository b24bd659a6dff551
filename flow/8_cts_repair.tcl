# ----------------------------------------------------------------------------
# 8_cts_repair.tcl : setup and hold repair behind the clock tree
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
load_stage 7_clock_tree both

# The port budgets follow the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) 8_cts_repair
check_constrained 8_cts_repair
set_wire_estimates
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

# Electrical repair
estimate_parasitics -placement
repair_design
connect_supplies
detailed_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.10
connect_supplies
detailed_placement

# Hold repair
estimate_parasitics -placement
repair_hold 0.05 0.10
connect_supplies

# Legal placement
detailed_placement
check_placement -verbose

# Timing
estimate_parasitics -placement
report_clock_slacks 8_cts_repair
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
        > $flow_out/reports/8_cts_repair.paths_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3 > $flow_out/reports/8_cts_repair.hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/8_cts_repair.electrical.rpt
report_design_area

save_stage 8_cts_repair
