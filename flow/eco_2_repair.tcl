# ----------------------------------------------------------------------------
# eco_2_repair.tcl : global routes, electrical and hold repair of the ECO
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
load_stage eco_1_change scenes
read_scenes eco_2_repair
set_wire_estimates
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Released layout held
# ============================================================================

# The repairs may size, buffer and place only what the change made or
# touched. Every other released cell and net is left alone.
set file [open $flow_out/eco_released_cells.txt]
set released {}
foreach name [split [string trim [read $file]] \n] {
    if {[$block findInst $name] ne "NULL"} { lappend released $name }
}
close $file
set touched [touched_nets $flow_out/eco_released_pins.txt]
foreach name $released { [$block findInst $name] setDoNotTouch 1 }
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $touched} continue
    $net setDoNotTouch 1
    incr held
}
puts "held [llength $released] released cells and $held untouched nets, [llength $touched] nets touched"
lock_released $released

# ============================================================================
# Global routes
# ============================================================================

# The capacity settings are those of the main flow's global routing.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $flow_out/reports/eco_2_repair.congestion.rpt -verbose

# ============================================================================
# Repairs
# ============================================================================

# The margins are those of the main flow: 0.08 ns of hold everywhere,
# 0.25 ns at the SRAM inputs and 0.20 ns on the crossings, which covers the
# THRESHOLD-to-arm-copy crossing.
estimate_parasitics -global_routing
report_clock_slacks eco_2_repair.before $flow_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/eco_2_repair.electrical_before.rpt
# Setup repair keeps 1.2 ns on the new paths, because the extracted wires
# of cells legalized away from their seeds read slower than the estimates.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 1.2
repair_hold 0.08 0.25 0.20
connect_supplies
detailed_placement
global_route -end_incremental

# ============================================================================
# Timing on the routes
# ============================================================================

estimate_parasitics -global_routing
report_clock_slacks eco_2_repair $flow_scenes
foreach scene $flow_scenes {
    report_checks -path_delay max -corner $scene -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
        > $flow_out/reports/eco_2_repair.paths_$scene.rpt
    report_checks -path_delay min -corner $scene -group_path_count 10 -endpoint_path_count 1 \
        -digits 3 > $flow_out/reports/eco_2_repair.hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/eco_2_repair.electrical.rpt

# New paths
set new_flops [get_cells -quiet {u_regs.threshold* u_regs.write_data[1[2-9]]* u_regs.write_data[2[01]]* u_regs.write_strobe[2]* u_result.threshold_* u_result.entry_detect*}]
puts "new flip-flops timed: [llength $new_flops]"
foreach scene {func_slow func_fast} {
    report_checks -path_delay max -corner $scene -to [get_pins -of_objects $new_flops -filter "direction == input"] \
        -group_path_count 5 -format full_clock_expanded -digits 3 > $flow_out/reports/eco_2_repair.new_setup_$scene.rpt
    report_checks -path_delay min -corner $scene -to [get_pins -of_objects $new_flops -filter "direction == input"] \
        -group_path_count 5 -format full_clock_expanded -digits 3 > $flow_out/reports/eco_2_repair.new_hold_$scene.rpt
}

# Detailed routing starts only from routes that meet hold and nearly meet
# setup, as in the main flow.
foreach delay {max min} {
    set worst($delay) 1e9
    foreach scene $flow_scenes {
        set path [lindex [find_timing_paths -corner $scene -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        if {$path ne ""} { set worst($delay) [expr {min($worst($delay), [get_property $path slack])}] }
    }
}
puts [format "eco_2_repair worst setup %.3f ns, hold %.3f ns" $worst(max) $worst(min)]
if {$worst(max) < -0.10 || $worst(min) < 0.0} {
    flow_fail [format "global routes give setup %.3f ns and hold %.3f ns, short of -0.10 and 0" $worst(max) $worst(min)]
}

# ============================================================================
# Antennas
# ============================================================================

check_antennas -report_file $flow_out/reports/eco_2_repair.antenna_before.rpt
repair_antennas sg13g2_antennanp -ratio_margin 30
connect_supplies
detailed_placement
check_placement -verbose
check_antennas -report_file $flow_out/reports/eco_2_repair.antenna.rpt

unlock_released $released
foreach name $released { [$block findInst $name] setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
write_guides $flow_out/eco_2_repair.guide
save_stage eco_2_repair
