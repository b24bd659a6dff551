# ----------------------------------------------------------------------------
# 9_global_route.tcl : global routes, routed timing and antenna repair
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
load_stage 8_cts_repair scenes
read_scenes 9_global_route
set_wire_estimates
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

# Capacity
# Global routing leaves room on Metal2 for pin access, so that detailed
# routing closes sooner. Metal3 keeps more of its tracks than usual, because
# it carries the horizontal buses of the read channel and of the channel
# between the sum SRAMs, where the adjusted capacity runs out first.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Routes
global_route -congestion_report_file $flow_out/reports/9_global_route.congestion.rpt -verbose

# Hold repair on the routes
# Hold at the fast corner reads about 0.05 ns worse once extracted than on
# the global routes, and up to 0.09 ns worse at the SRAM data inputs, so
# every endpoint keeps 0.08 ns here and the SRAM inputs 0.15 ns.
estimate_parasitics -global_routing
report_clock_slacks 9_global_route.before $flow_scenes
global_route -start_incremental
repair_hold 0.08 0.15
connect_supplies
detailed_placement
global_route -end_incremental

# Timing on the routes
estimate_parasitics -global_routing
report_clock_slacks 9_global_route $flow_scenes
foreach scene $flow_scenes {
    report_checks -path_delay max -corner $scene -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
        > $flow_out/reports/9_global_route.paths_$scene.rpt
    report_checks -path_delay min -corner $scene -group_path_count 10 -endpoint_path_count 1 \
        -digits 3 > $flow_out/reports/9_global_route.hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/9_global_route.electrical.rpt

# Antennas
# Diodes keep a 30% margin below the ratios, so that the detailed routes,
# which differ a little from the global ones, stay within the rule.
check_antennas -report_file $flow_out/reports/9_global_route.antenna_before.rpt
repair_antennas sg13g2_antennanp -ratio_margin 30
connect_supplies
detailed_placement
check_placement -verbose
check_antennas -report_file $flow_out/reports/9_global_route.antenna.rpt

write_guides $flow_out/9_global_route.guide
save_stage 9_global_route
