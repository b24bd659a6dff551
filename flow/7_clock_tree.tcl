# ----------------------------------------------------------------------------
# 7_clock_tree.tcl : clock trees, early SRAM taps and balanced crossings
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
load_stage 6_detail_place both

read_constraints $::env(FLOW_SDC) 7_clock_tree
set_wire_estimates
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc load_count {net} {
    expr {[llength [$net getITerms]] - ([output_iterm $net] ne "NULL")}
}

proc pin_name {inst pin} { return "[$inst getName]/$pin" }

proc clock_arrival {inst pin} {
    get_property [get_pins [pin_name $inst $pin]] arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc register_latencies {clock} {
    set latencies {}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [get_property $pin instance]
        if {![string match sg13g2_sdf* [get_property [get_property $inst liberty_cell] name]]} continue
        if {[lsearch -exact [lmap object [get_property $pin clocks] { get_name $object }] $clock] < 0} continue
        lappend latencies [get_property $pin arrival_max_rise]
    }
    return $latencies
}

# ============================================================================
# Clock gates
# ============================================================================

# Each gate moves to the centre of the registers that it clocks, so that its
# subtree grows from the middle of its loads. FLOW_GATE_CELLS names the
# gate cells in order, inner gates first, since an outer gate's loads
# include the inner gates.
set gate_cells sg13g2_slgcp_1
if {[info exists ::env(FLOW_GATE_CELLS)]} { set gate_cells $::env(FLOW_GATE_CELLS) }
foreach gate_cell $gate_cells {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $gate_cell} continue
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {round([mean $xs])}]
        set y [expr {round([mean $ys])}]
        lassign [$inst getLocation] x0 y0
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "clock gate %-28s %5d loads, moved %6.1f um to %7.1f %7.1f" [$inst getName] [llength $xs] \
                  [expr {hypot($x - $x0, $y - $y0) / $dbu}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
detailed_placement
check_placement -verbose

# ============================================================================
# Trees
# ============================================================================

# Liberty limits every net to a fanout of 8, clock nets too, so no cluster
# of sinks may be larger. The skew bound stops the tree builder from
# spending skew on timing, because port registers must stay near the mean.
# A derivative may give the tree builder its own buffer list as
# FLOW_CTS_BUFFERS.
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
if {[info exists ::env(FLOW_CTS_BUFFERS)] && $::env(FLOW_CTS_BUFFERS) ne ""} { set cts_buffers $::env(FLOW_CTS_BUFFERS) }
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.10 \
    -root_buf sg13g2_buf_16 -buf_list $cts_buffers

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) 7_clock_tree.propagated
estimate_parasitics -placement


# ============================================================================
# SRAM clock taps
# ============================================================================

# The SRAM inputs hold for up to 1.04 ns at the slow corner. Each SRAM gets
# a leaf buffer of its own, whose input then moves up the branch to the tap
# that clocks the SRAM closest to 0.4 ns ahead of the registers it
# exchanges data with.
set sram_lead 0.40

# Registers on the SRAM's input and output paths
proc sram_neighbours {sram} {
    set name [$sram getName]
    set paths [concat \
        [find_timing_paths -path_delay max -to [get_pins $name/A_*] -group_path_count 400 -endpoint_path_count 1] \
        [find_timing_paths -path_delay max -from [get_cells $name] -group_path_count 400 -endpoint_path_count 1]]
    set clock_pins {}
    foreach path $paths {
        foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
            set inst [get_property $end instance]
            if {$inst eq "" || [get_name $inst] eq $name} continue
            set clock_pin [get_pins -quiet [get_name $inst]/CLK]
            if {[llength $clock_pin]} { dict set clock_pins [get_full_name $clock_pin] 1 }
        }
    }
    return [dict keys $clock_pins]
}

# Buffers from a net up to the clock port
proc branch_above {net} {
    set chain {}
    while {[set driver [output_iterm $net]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

set sram_report {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set name  [$sram getName]
    set clock [$sram findITerm A_CLK]
    set neighbours [sram_neighbours $sram]
    if {[llength $neighbours] == 0} { flow_fail "SRAM $name has no registers on its paths" }
    set target [expr {[mean [lmap pin $neighbours { get_property [get_pins $pin] arrival_max_rise }]] - $sram_lead}]

    if {[load_count [$clock getNet]] > 1} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [pin_name $sram A_CLK]] \
            -buffer_name sram_clock_[llength $sram_report] -net_name sram_clock_[llength $sram_report]
        estimate_parasitics -placement
    }
    set leaf   [[output_iterm [$clock getNet]] getInst]
    set input  [$leaf findITerm A]
    set before [clock_arrival $sram A_CLK]

    # Every tap above the leaf is tried, and the nearest to the target kept.
    set best_net   [$input getNet]
    set best_error [expr {abs($before - $target)}]
    foreach tap [branch_above [$input getNet]] {
        set net [[$tap findITerm X] getNet]
        if {$net eq [$input getNet] || [load_count $net] >= 8} continue
        set from [$input getNet]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set error [expr {abs([clock_arrival $sram A_CLK] - $target)}]
        if {$error < $best_error} {
            set best_net   $net
            set best_error $error
        }
        $input disconnect
        $input connect $from
    }
    $input disconnect
    $input connect $best_net
    estimate_parasitics -placement
    lappend sram_report [list $name [llength $neighbours] $target $before]
}

# Buffers that the moves left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [load_count $net] > 0} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        set removed 1
    }
}

# ============================================================================
# Balance of the two trees
# ============================================================================

# The axi_clk tree is far shallower than the core_clk tree. Buffers at the
# axi_clk port delay its registers to the mean core_clk latency, so that
# the single-cycle crossings keep their hold at both corners.
set core_mean [mean [register_latencies core_clk]]
set axi_port  [$block findBTerm axi_clk]
set core_x0   [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set axi_delays 0
while {[set axi_mean [mean [register_latencies axi_clk]]] < $core_mean - 0.04 && $axi_delays < 40} {
    set y [expr {[[$axi_port getBBox] yMin] / double($dbu) + ($axi_delays % 4) * 3.78}]
    set x [expr {$core_x0 + 2.0 + ($axi_delays / 4) * 4.0}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net axi_clk -location [list $x $y] \
        -buffer_name axi_clock_delay_$axi_delays -net_name axi_clock_delay_$axi_delays
    estimate_parasitics -placement
    incr axi_delays
}
puts [format "axi_clk: %d delay buffers, mean latency %.3f ns against core_clk %.3f ns" $axi_delays $axi_mean $core_mean]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set report [open $flow_out/reports/7_clock_tree.sram_taps.rpt w]
puts $report [format "%-44s %10s %10s %10s %10s %10s" sram registers target_ns before_ns after_ns lead_ns]
foreach entry $sram_report {
    lassign $entry name count target before
    set after [clock_arrival [$block findInst $name] A_CLK]
    puts $report [format "%-44s %10d %10.3f %10.3f %10.3f %10.3f" [string map {\\ {}} $name] $count $target $before \
                      $after [expr {$target + $sram_lead - $after}]]
}
close $report

report_cts -out_file $flow_out/reports/7_clock_tree.cts.rpt
foreach corner {slow fast} {
    report_clock_latency -corner $corner > $flow_out/reports/7_clock_tree.latency_$corner.rpt
    report_clock_skew    -corner $corner > $flow_out/reports/7_clock_tree.skew_$corner.rpt
}
report_clock_slacks 7_clock_tree
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    > $flow_out/reports/7_clock_tree.hold.rpt
report_design_area

save_stage 7_clock_tree
