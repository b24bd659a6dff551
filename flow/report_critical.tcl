# ----------------------------------------------------------------------------
# report_critical.tcl : lag loop and SRAM read paths in full
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

# Slow corner alone, functional mode, with the extraction given
set spef    $::env(CRITICAL_SPEF)
set out_dir $::env(CRITICAL_OUT)
file mkdir $out_dir
read_db $flow_out/final.odb
read_slow_libs
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) critical
read_spef $spef
puts "critical extraction $spef"

set lag_ends [get_pins -hierarchical {u_correlator.lag*.u_lag.accumulator*/D}]
set srams    [get_cells {u_sample_store.pair?*?.u_*.u_macro u_sum_store.buffer?*?.u_macro.u_macro}]
set macro_count [llength [lsearch -all -exact [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] isBlock }] 1]]
if {[llength $lag_ends] == 0 || [llength $srams] != $macro_count} { flow_fail "lag accumulators or SRAMs not found" }

set fields {slew capacitance fanout input_pins}
report_checks -path_delay max -to $lag_ends -format full_clock_expanded -fields $fields -digits 3 \
    > $out_dir/lag_loop.rpt
report_checks -path_delay max -from $srams -format full_clock_expanded -fields $fields -digits 3 \
    > $out_dir/sram_read.rpt
report_checks -path_delay max -from [get_cells {u_sum_store.buffer?*?.u_macro.u_macro}] \
    -format full_clock_expanded -fields $fields -digits 3 > $out_dir/sum_read.rpt

foreach {name ends} [list lag_loop [list -to $lag_ends] sram_read [list -from $srams]] {
    set path [lindex [find_timing_paths -path_delay max {*}$ends -group_path_count 1] 0]
    if {$path eq ""} { flow_fail "no $name path" }
    puts [format "critical %-10s slack %7.3f ns" $name [get_property $path slack]]
}
