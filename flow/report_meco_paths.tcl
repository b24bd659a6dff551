# ----------------------------------------------------------------------------
# report_meco_paths.tcl : paths of the metal-only change at one corner
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

set corner  $::env(MECO_CORNER)
set out_dir $::env(MECO_PATHS_OUT)
file mkdir $out_dir
read_db $flow_out/final.odb
switch $corner {
    slow    { read_slow_libs }
    fast    { foreach lib $fast_libs { read_liberty $lib } }
    typical {
        read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        foreach cell $sram_cells { read_liberty $::env(LIBERTY_DIR)/${cell}_typ_1p20V_25C.lib }
    }
    default { flow_fail "no corner $corner" }
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) meco_paths
read_spef $::env(MECO_SPEF)
puts "meco_paths $corner extraction $::env(MECO_SPEF)"

# Registers that the change loads, by the nets into their data pins
set ends {
    running_flag      eco_running_next
    detected          eco_detected_next
    read_data_bit_4   _00899_
}
set report [open $out_dir/meco_paths_$corner.rpt w]
foreach {name net} $ends {
    set pin [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    if {[llength $pin] != 1} { flow_fail "no single data pin on $net" }
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -to $pin -group_path_count 1] 0]
        if {$path eq ""} { flow_fail "no $delay path to $name" }
        set slack($delay) [get_property $path slack]
        set start($delay) [get_full_name [get_property $path startpoint]]
    }
    set line [format "meco_paths %-7s %-16s setup %7.3f ns from %-40s hold %7.3f ns from %s" \
                  $corner $name $slack(max) $start(max) $slack(min) $start(min)]
    puts $line
    puts $report $line
}
close $report

# The new read path from DETECTED and the paths in full
set detected [get_pins -of_objects [get_nets spare_14_flop_q] -filter "direction == output"]
foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -from $detected -to [get_pins -of_objects [get_nets _00899_] \
        -filter "direction == input"] -group_path_count 1] 0]
    if {$path eq ""} { flow_fail "no $delay path from DETECTED to read data bit 4" }
    puts [format "meco_paths %-7s %-16s %s %7.3f ns" $corner detected_read [expr {$delay eq "max" ? "setup" : "hold "}] \
              [get_property $path slack]]
}
foreach {name net} $ends {
    set pin [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    report_checks -path_delay max -to $pin -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
        >> $out_dir/meco_paths_${corner}_full.rpt
    report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
        >> $out_dir/meco_paths_${corner}_full.rpt
}
report_checks -path_delay max -from $detected -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
    >> $out_dir/meco_paths_${corner}_full.rpt
