# ----------------------------------------------------------------------------
# report_port_paths.tcl : worst setup path of each interface and new logic
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

# Slow corner alone, functional mode, with the extraction given
set spef    $::env(PORT_PATHS_SPEF)
set out_dir $::env(PORT_PATHS_OUT)
file mkdir $out_dir
read_db $flow_out/final.odb
read_slow_libs
# The extraction comes first, because the port budgets are set from the
# clock's mean arrival when the constraints are read.
read_spef $spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) port_paths
puts "port_paths extraction $spef"

# Groups
# The scan ports are timed in func too, although scan_en is low there, so
# they are a group of their own beside the functional ports.
set register_inputs  [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                                 s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                                 s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set groups [list \
    register_in    [list -from $register_inputs] \
    register_out   [list -to $register_outputs] \
    sample_in      [list -from [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]] \
    sample_out     [list -to [get_ports s_axis_tready]] \
    result_in      [list -from [get_ports m_axis_tready]] \
    result_out     [list -to [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]] \
    scan_in        [list -from [get_ports scan_in*]] \
    scan_out       [list -to [get_ports scan_out*]]]

# Registers of release 1.1, where the layout has them
set new_flops [get_cells -quiet {u_regs.threshold* u_result.threshold_* u_result.entry_detect*}]
if {[llength $new_flops]} {
    set new_ends [get_pins -of_objects $new_flops -filter "direction == input"]
    lappend groups detect_to [list -to $new_ends] detect_from [list -from $new_flops] \
        detect_out [list -to [get_ports {m_axis_tdata[25]}]]
}

set report [open $out_dir/port_paths.rpt w]
puts $report [format "%-14s %9s  %-50s %s" group slack_ns startpoint endpoint]
foreach {name ends} $groups {
    set path [lindex [find_timing_paths -path_delay max {*}$ends -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { flow_fail "no path for $name" }
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set line [format "%-14s %9.3f  %-50s %s" $name [get_property $path slack] $start $end]
    puts $report $line
    puts "port_paths $line"
    report_checks -path_delay max {*}$ends -format full_clock_expanded -fields {slew capacitance fanout} \
        -digits 3 > $out_dir/$name.rpt
}
close $report
