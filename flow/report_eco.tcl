# ----------------------------------------------------------------------------
# report_eco.tcl : new clock leaves, sink latency and new paths of an ECO
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

# One corner a session, with the flow's extraction of that corner
set corner  $::env(ECO_REPORT_CORNER)
set out_dir $::env(ECO_REPORT_OUT)
set prefix  $::env(ECO_PREFIX)
file mkdir $out_dir
read_db $flow_out/final.odb
foreach lib [expr {$corner eq "slow" ? $::slow_libs : $::fast_libs}] { read_liberty $lib }
read_spef $flow_out/final_$corner.spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) report_eco_$corner
set block [ord::get_db_block]
set report [open $out_dir/eco_$corner.rpt w]

# ============================================================================
# New buffers on the clock, reset and scan-enable trees
# ============================================================================

puts $report "buffer                                   loads  fed from"
foreach inst [lsort [lmap inst [$block getInsts] { $inst getName }]] {
    if {![regexp "^(clkbuf|reset|scan_enable)_$prefix" $inst]} continue
    set cell [$block findInst $inst]
    set out [[$cell findITerm X] getNet]
    set in [[$cell findITerm A] getNet]
    puts $report [format "%-40s %6d  %s (%d loads)" $inst [expr {[llength [$out getITerms]] - 1}] [$in getName] \
                      [expr {[llength [$in getITerms]] - 1}]]
}

# ============================================================================
# Clock arrival at new and released port registers
# ============================================================================

# Cells whose name matches a regular expression
proc cells_like {pattern} {
    set cells {}
    foreach cell [get_cells *] {
        if {[regexp $pattern [get_full_name $cell]]} { lappend cells $cell }
    }
    return $cells
}

proc arrival_figures {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} { lappend values $arrival }
    }
    if {![llength $values]} { return "none" }
    set values [lsort -real $values]
    format "%4d %7.3f %7.3f %7.3f" [llength $values] [lindex $values 0] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
}

puts $report "\nclock arrival ($corner, ns)            sinks     min    mean     max"
foreach {name pattern} {
    new_axi_write_data    {^u_regs\.write_(data\[(1[2-9]|2[01])\]|strobe\[2\])}
    released_axi_write    {^u_regs\.write_(data\[([0-9]|1[01])\]|strobe\[[01]\])}
    new_threshold         {^u_regs\.threshold\[}
    new_arm_copy          {^u_result\.threshold_armed}
    new_dwell_copy        {^u_result\.threshold_dwell}
    new_detect            {^u_result\.entry_detect}
    new_detect_port       {^u_result\.entry_detect\[0\]}
    released_entry_0      {^u_result\.entry\[([0-9]|1[0-9]|2[0-4])\]\$}
} {
    set pins [get_pins -quiet -of_objects [cells_like $pattern] -filter "name == CLK"]
    puts $report [format "%-36s %s" $name [arrival_figures $pins]]
}

# ============================================================================
# New paths
# ============================================================================

set new_flops [cells_like {^u_regs\.(threshold\[|write_data\[(1[2-9]|2[01])\]|write_strobe\[2\])|^u_result\.(threshold_|entry_detect)}]
if {[llength $new_flops] != 93} { flow_fail "[llength $new_flops] new flip-flops found, 93 expected" }
set new_ends [get_pins -of_objects $new_flops -filter "direction == input"]
set groups [list \
    to_new_flops   [list -to $new_ends] \
    from_new_flops [list -from $new_flops] \
    crossing       [list -from [get_cells u_regs.threshold*] -to [get_cells u_result.threshold_armed*]] \
    detect_output  [list -to [get_ports {m_axis_tdata[25]}]]]
puts $report "\npath ($corner)          setup_ns  hold_ns  worst setup endpoint"
foreach {name ends} $groups {
    set late [lindex [find_timing_paths -path_delay max {*}$ends -group_path_count 1 -sort_by_slack] 0]
    set early [lindex [find_timing_paths -path_delay min {*}$ends -group_path_count 1 -sort_by_slack] 0]
    if {$late eq "" || $early eq ""} { flow_fail "no $name path" }
    puts $report [format "%-22s %9.3f %8.3f  %s" $name [get_property $late slack] [get_property $early slack] \
                      [get_full_name [get_property $late endpoint]]]
    report_checks -path_delay max {*}$ends -format full_clock_expanded -digits 3 > $out_dir/${name}_setup_$corner.rpt
    report_checks -path_delay min {*}$ends -format full_clock_expanded -digits 3 > $out_dir/${name}_hold_$corner.rpt
}

# The AXI reset sets THRESHOLD through the set arcs of its flip-flops,
# which the timer leaves out unless told.
set ::sta_preset_clear_arcs_enabled 1
set ends [list -from [get_cells u_axi_reset.second_stage*] -through [get_pins -of_objects [get_cells u_regs.threshold*] -filter "name == Q"] \
              -to [get_cells u_result.threshold_armed*]]
set late [lindex [find_timing_paths -path_delay max {*}$ends -group_path_count 1 -sort_by_slack] 0]
set early [lindex [find_timing_paths -path_delay min {*}$ends -group_path_count 1 -sort_by_slack] 0]
if {$late eq "" || $early eq ""} { flow_fail "no path from the AXI reset through THRESHOLD to the arm copy" }
puts $report [format "%-22s %9.3f %8.3f  %s" reset_set_arcs [get_property $late slack] [get_property $early slack] \
                  [get_full_name [get_property $late endpoint]]]
report_checks -path_delay max {*}$ends -format full_clock_expanded -digits 3 > $out_dir/reset_set_arcs_setup_$corner.rpt
close $report
puts "report_eco $corner written"
