# ----------------------------------------------------------------------------
# report_clock_tree.tcl : clock gates, buffers and wire of a routed layout
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

read_db $flow_out/final.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    expr {[$wire getLength] / double($::dbu)}
}

# Walk
# From each clock port every net is followed through buffers and gates. A
# gate starts a subtree of its own, which ends at the sinks or at the next
# gate below.
set subtrees {}
proc walk {net owner} {
    global subtrees
    dict update subtrees $owner entry {
        dict incr entry nets
        dict set entry wire [expr {[dict get $entry wire] + [routed_length $net]}]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
            dict update subtrees $owner entry { dict incr entry buffers }
            walk [[$inst findITerm X] getNet] $owner
        } elseif {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"} {
            set name [string map {\\ {}} [$inst getName]]
            dict update subtrees $owner entry { dict incr entry gates }
            dict set subtrees $name [dict create master $master parent $owner nets 0 wire 0.0 buffers 0 gates 0 sinks 0]
            walk [[$inst findITerm GCLK] getNet] $name
        } else {
            dict update subtrees $owner entry { dict incr entry sinks }
        }
    }
}

foreach port {core_clk axi_clk} {
    dict set subtrees $port [dict create master port parent - nets 0 wire 0.0 buffers 0 gates 0 sinks 0]
    walk [[$block findBTerm $port] getNet] $port
}

# Report
set report [open $flow_out/reports/final.clock_tree.rpt w]
puts $report "Clock subtrees of the routed layout: buffers, routed clock wire and sinks below each root"
puts $report [format "%-52s %-15s %8s %10s %6s %6s" root cell buffers wire_um gates sinks]
set totals [dict create buffers 0 wire 0.0 gates 0 sinks 0]
dict for {name entry} $subtrees {
    puts $report [format "%-52s %-15s %8d %10.1f %6d %6d" $name [dict get $entry master] [dict get $entry buffers] \
                      [dict get $entry wire] [dict get $entry gates] [dict get $entry sinks]]
    foreach key {buffers wire gates sinks} {
        dict set totals $key [expr {[dict get $totals $key] + [dict get $entry $key]}]
    }
}
puts $report [format "%-52s %-15s %8d %10.1f %6d %6d" total - [dict get $totals buffers] [dict get $totals wire] \
                  [dict get $totals gates] [dict get $totals sinks]]
close $report
puts [format "clock tree: %d gates, %d buffers, %.0f um of routed clock wire, %d sinks" \
          [dict get $totals gates] [dict get $totals buffers] [dict get $totals wire] [dict get $totals sinks]]
