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

# Repair on the routes
# Hold at the fast corner reads about 0.05 ns worse once extracted than on
# the global routes. At the SRAM inputs it reads up to 0.15 ns worse,
# because the estimates price the clock wires high and the launching
# registers sit three to four levels deeper in the tree than the early
# SRAM taps. On the crossings from core_clk into the register block it
# reads up to 0.16 ns worse, where the extracted axi_clk tree arrives
# later than its estimate. Every endpoint keeps 0.08 ns here, the SRAM
# inputs 0.25 ns and the crossings 0.20 ns.
estimate_parasitics -global_routing
report_clock_slacks 9_global_route.before $flow_scenes
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_hold 0.08 0.25 0.20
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

# Detailed routing starts only from routes that nearly meet setup and that
# meet hold, because it gains little and each later repair costs a route.
foreach delay {max min} {
    set worst($delay) 1e9
    foreach scene $flow_scenes {
        set path [lindex [find_timing_paths -corner $scene -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        if {$path ne ""} { set worst($delay) [expr {min($worst($delay), [get_property $path slack])}] }
    }
}
if {$worst(max) < -0.10 || $worst(min) < 0.0} {
    flow_fail [format "global routes give setup %.3f ns and hold %.3f ns, short of -0.10 and 0" $worst(max) $worst(min)]
}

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
