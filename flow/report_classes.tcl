# ----------------------------------------------------------------------------
# report_classes.tcl : worst path of each closure class at one corner
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

# One corner a session, functional mode. The stage's own wire estimate
# stands in where no extraction is given, as before routing.
set corner  $::env(CLASSES_CORNER)
set stage   $::env(CLASSES_STAGE)
set out_dir $::env(CLASSES_OUT)
file mkdir $out_dir
read_db $flow_out/$stage.odb
if {$corner eq "slow"} { read_slow_libs } else { foreach lib $fast_libs { read_liberty $lib } }
set_wire_estimates
set spef [expr {[info exists ::env(CLASSES_SPEF)] ? $::env(CLASSES_SPEF) : ""}]
if {$spef ne ""} { read_spef $spef } else { estimate_parasitics -placement }
set ::clock_tree_built [expr {![string match {[1-6]_*} $stage]}]
read_constraints $::env(FLOW_SDC) classes_$corner

# Classes
set srams     [get_cells {u_sample_store.pair?*?.u_*.u_macro u_sum_store.buffer?*?.u_macro.u_macro}]
set sram_ins  [get_pins -of_objects $srams -filter "direction == input && name != A_CLK"]
set lag_ends  [get_pins -hierarchical {u_correlator.lag*.u_lag.accumulator*/D}]
set products  [get_pins -hierarchical {u_combiner.lane*.u_lane.product_*/D}]
# Crossings end at data pins, so that the scan paths stay out.
set axi_data  [get_pins -of_objects [all_registers -clock axi_clk] -filter "name == D"]
set core_data [get_pins -of_objects [all_registers -clock core_clk] -filter "name == D"]
set classes [list \
    lag_loop        [list -to $lag_ends] \
    products        [list -to $products] \
    sram_read       [list -from $srams] \
    sram_inputs     [list -to $sram_ins] \
    result_ready    [list -from [get_ports m_axis_tready]] \
    register_read   [list -from [get_ports {s_axil_araddr*}]] \
    core_to_axi     [list -from [all_registers -clock core_clk] -to $axi_data] \
    axi_to_core     [list -from [all_registers -clock axi_clk] -to $core_data]]

# The reset pins have no hold requirement.
if {$corner eq "slow"} { lappend classes reset_pins [list -from [get_ports {core_rst_n axi_rst_n}]] }

set delay   [expr {$corner eq "slow" ? "max" : "min"}]
set check   [expr {$corner eq "slow" ? "setup" : "hold"}]
set report  [open $out_dir/classes_$corner.rpt w]
puts $report "# $stage, $corner corner, $check, [expr {$spef eq {} ? {estimated wires} : $spef}]"
puts $report [format "%-14s %9s %9s  %-48s %s" class slack_ns endpoints startpoint endpoint]
foreach {name ends} $classes {
    set paths [find_timing_paths -path_delay $delay {*}$ends -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max 0.5 -sort_by_slack]
    set worst [lindex [find_timing_paths -path_delay $delay {*}$ends -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} { flow_fail "no $check path for $name" }
    set below 0
    foreach path $paths { if {[get_property $path slack] < 0.2} { incr below } }
    set line [format "%-14s %9.3f %9d  %-48s %s" $name [get_property $worst slack] $below \
                  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    puts $report $line
    puts "classes $corner $line"
    report_checks -path_delay $delay {*}$ends -format full_clock_expanded -fields {slew capacitance fanout} \
        -digits 3 > $out_dir/${name}_$corner.rpt
}

puts $report "# endpoints: endpoints of the class with less than 0.2 ns of slack"
close $report
