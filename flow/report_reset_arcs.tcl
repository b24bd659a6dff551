# ----------------------------------------------------------------------------
# report_reset_arcs.tcl : resets through set and clear arcs
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

# A reset that clears or sets registers of its own domain reaches the other
# domain's data pins through the set and clear arcs of those registers, as
# a single-cycle path. Sign-off leaves these arcs out, so this check times
# them on the routed layout with an extraction of the corner, setup and
# hold, and fails on negative slack. One corner a session.
set corner  $::env(RESET_ARCS_CORNER)
set out_dir $::env(RESET_ARCS_OUT)
set spef    $::env(RESET_ARCS_SPEF)
file mkdir $out_dir
if {![file readable $spef]} { flow_fail "no extraction $spef" }

read_db $flow_out/$::env(RESET_ARCS_STAGE).odb
if {$corner eq "slow"} { read_slow_libs } else { foreach lib $fast_libs { read_liberty $lib } }
read_spef $spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) reset_arcs_$corner
set ::sta_preset_clear_arcs_enabled 1

# Crossings end at data pins, so that the scan paths stay out.
set axi_data  [get_pins -of_objects [all_registers -clock axi_clk] -filter "name == D"]
set core_data [get_pins -of_objects [all_registers -clock core_clk] -filter "name == D"]
set axi_resets  [get_pins -of_objects [all_registers -clock axi_clk]  -filter "name == RESET_B || name == SET_B"]
set core_resets [get_pins -of_objects [all_registers -clock core_clk] -filter "name == RESET_B || name == SET_B"]
set classes [list axi_reset_arcs  u_axi_reset.second_stage*  $axi_resets  $core_data \
                  core_reset_arcs u_core_reset.second_stage* $core_resets $axi_data]

set report [open $out_dir/reset_arcs_$corner.rpt w]
puts $report "# $::env(RESET_ARCS_STAGE), $corner corner, $spef"
puts $report [format "%-16s %-6s %9s  %-40s %s" class check slack_ns startpoint endpoint]
set misses {}
foreach {name launch through capture} $classes {
    set starts [get_cells $launch]
    if {[llength $starts] == 0} { flow_fail "no register matches $launch" }
    foreach {check delay} {setup max hold min} {
        set ends [list -from $starts -through $through -to $capture]
        set worst [lindex [find_timing_paths -path_delay $delay {*}$ends -group_path_count 1 -sort_by_slack] 0]
        if {$worst eq ""} { flow_fail "no $check path for $name" }
        set slack [get_property $worst slack]
        set line [format "%-16s %-6s %9.3f  %-40s %s" $name $check $slack \
                      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        puts $report $line
        puts "reset_arcs $corner $line"
        if {$slack < 0} { lappend misses "$name $check $corner [format %.3f $slack]" }
        report_checks -path_delay $delay {*}$ends -format full_clock_expanded -fields {slew capacitance fanout} \
            -digits 3 > $out_dir/${name}_${check}_$corner.rpt
    }
}
close $report

foreach miss $misses { puts "reset_arcs: FAIL $miss" }
if {[llength $misses]} { exit 1 }
