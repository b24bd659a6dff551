# ----------------------------------------------------------------------------
# report_clocks.tcl : tree latency, skew and SRAM lead at one corner
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

# One corner a session, so that each corner's latencies are its own.
set corner $::env(FLOW_CORNER)
set stage  $::env(FLOW_STAGE)
read_db $flow_out/$stage.odb
foreach lib [set ::${corner}_libs] { read_liberty $lib }

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) $stage.clocks_$corner
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    read_spef $::env(FLOW_SPEF)
} else {
    set_wire_estimates
    estimate_parasitics -placement
}

proc rise_arrival {pin} { get_property $pin arrival_max_rise }

proc summary {values} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [llength $values] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]
}

# Register clock pins by clock
set latencies {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
    if {![string match sg13g2_sdf* $cell]} continue
    foreach clock [get_property $pin clocks] {
        dict lappend latencies [get_name $clock] [rise_arrival $pin]
    }
}

set report [open $flow_out/reports/$stage.clocks_$corner.rpt w]
puts $report "Register clock latency at the $corner corner, late rise, derates included (ns)"
puts $report [format "%-10s %8s %8s %8s %8s %8s" clock registers min mean max skew]
dict for {clock values} $latencies {
    lassign [summary $values] count low mean high spread
    puts $report [format "%-10s %8d %8.3f %8.3f %8.3f %8.3f" $clock $count $low $mean $high $spread]
}
puts $report ""

# SRAM lead over the registers that launch into each SRAM or capture from it
puts $report [format "%-44s %10s %10s %10s" sram clock_ns neighbours_ns lead_ns]
foreach sram [get_cells -hierarchical *u_macro] {
    if {[get_property [get_property $sram liberty_cell] name] ni $sram_cells} continue
    set name [get_full_name $sram]
    set paths [concat \
        [find_timing_paths -path_delay max -to [get_pins $name/A_*] -group_path_count 400 -endpoint_path_count 1] \
        [find_timing_paths -path_delay max -from $sram -group_path_count 400 -endpoint_path_count 1]]
    set arrivals {}
    foreach path $paths {
        foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
            set inst [get_property $end instance]
            if {$inst eq "" || [get_full_name $inst] eq $name} continue
            set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
            if {[llength $clock_pin]} { dict set arrivals [get_full_name $clock_pin] [rise_arrival $clock_pin] }
        }
    }
    set own  [rise_arrival [get_pins $name/A_CLK]]
    set near [lindex [summary [dict values $arrivals]] 2]
    puts $report [format "%-44s %10.3f %10.3f %10.3f" $name $own $near [expr {$near - $own}]]
}
puts $report ""
close $report

report_clock_skew >> $flow_out/reports/$stage.clocks_$corner.rpt
report_clock_latency >> $flow_out/reports/$stage.clocks_$corner.rpt
