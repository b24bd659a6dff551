# ----------------------------------------------------------------------------
# 11_final.tcl : final database, extraction and routed timing
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
load_stage 10_detail_route scenes
read_scenes 11_final
check_constrained 11_final

# Final files
# These are written ahead of the extraction, which drops the patches that
# the router adds to the wires.
write_db      $flow_out/final.odb
write_def     $flow_out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_out/final.v

# Layout checks
check_placement -verbose
drt::check_drc -output_file $flow_out/reports/11_final.drc.rpt
set violations 0
set file [open $flow_out/reports/11_final.drc.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $file
puts "11_final router check violations $violations"
if {$violations > 0} { flow_fail "$violations violations in the routed database, see reports/11_final.drc.rpt" }
set antennas [check_antennas -report_file $flow_out/reports/11_final.antenna.rpt]
puts "11_final antenna violations $antennas"
report_wire_length -summary
report_design_area

# Cell counts
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        sg13g2_fill_*    { dict incr counts fill }
        sg13g2_antennanp { dict incr counts diodes }
        sg13g2_dlygate*  { dict incr counts delay }
        sg13g2_buf_*     { dict incr counts [expr {[string match clkbuf* [$inst getName]] ? "clock_buffers" : "buffers"}] }
        default          { dict incr counts [expr {[[$inst getMaster] isBlock] ? "macros" : "logic"}] }
    }
}
set report [open $flow_out/reports/11_final.cells.rpt w]
dict for {kind count} $counts { puts $report [format "%-16s %8d" $kind $count] }
close $report

# Extraction
# The platform's rules are nominal. The slow corner takes 12% more
# capacitance and the fast corner 12% less, the spread of the kit's other
# rule sets, by the unit line of each corner's copy.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $flow_out/final.spef

proc scale_capacitance {source target factor} {
    set in  [open $source]
    set out [open $target w]
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT 1 PF} $line]} { set line "*C_UNIT $factor PF" }
        puts $out $line
    }
    close $in
    close $out
}
scale_capacitance $flow_out/final.spef $flow_out/final_slow.spef 1.12
scale_capacitance $flow_out/final.spef $flow_out/final_fast.spef 0.88
foreach scene $flow_scenes {
    read_spef -corner $scene $flow_out/final_[lindex [split $scene _] end].spef
}

# Routed timing
report_clock_slacks 11_final $flow_scenes
foreach scene $flow_scenes {
    report_checks -path_delay max -corner $scene -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
        > $flow_out/reports/11_final.paths_$scene.rpt
    report_checks -path_delay min -corner $scene -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3 > $flow_out/reports/11_final.hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/11_final.electrical.rpt

# Lag loop and SRAM read path
set lag_ends [get_pins -hierarchical {u_correlator.lag*.u_lag.accumulator*/D}]
set srams    [get_cells {u_sample_store.pair?*?.u_*.u_macro u_sum_store.buffer?*?.u_macro.u_macro}]
set macro_count [llength [lsearch -all -exact [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] isBlock }] 1]]
if {[llength $lag_ends] == 0 || [llength $srams] != $macro_count} { flow_fail "lag accumulators or SRAMs not found" }
report_checks -path_delay max -corner func_slow -to $lag_ends -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $flow_out/reports/11_final.lag_loop.rpt
report_checks -path_delay max -corner func_slow -from $srams -group_path_count 3 -fields {slew capacitance fanout} \
    -digits 3 > $flow_out/reports/11_final.sram_read.rpt
