# ----------------------------------------------------------------------------
# eco_common.tcl : procedures shared by the ECO stages
# ----------------------------------------------------------------------------

set fanout_limit 8

# ============================================================================
# Pins of each net
# ============================================================================

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc write_pin_sets {path} {
    set file [open $path w]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        puts $file [list [$net getName] [net_pins $net]]
    }
    close $file
}

proc read_pin_sets {path} {
    set sets {}
    set file [open $path]
    while {[gets $file line] >= 0} { dict set sets [lindex $line 0] [lindex $line 1] }
    close $file
    return $sets
}

# Nets whose pins differ from the released layout, new nets included
proc touched_nets {path} {
    set released [read_pin_sets $path]
    set touched {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $released $name] || [dict get $released $name] ne [net_pins $net]} { lappend touched $net }
    }
    return $touched
}

proc write_removed {path names} {
    set file [open $path w]
    foreach name $names { puts $file $name }
    close $file
}

# ============================================================================
# Released cells
# ============================================================================

proc lock_released {names} {
    foreach name $names {
        set inst [$::block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}

proc unlock_released {names} {
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}

# ============================================================================
# Places
# ============================================================================

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A pin's place, pulled inside the core so that the legalizer takes it
proc pin_location {bterm} {
    set box  [$bterm getBBox]
    set core [$::block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10 * $::dbu)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10 * $::dbu)}]
    list $x $y
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Star model: an input sees its net's driver, an output every load.
proc seed_placement {cells} {
    set estimate {}
    for {set round 0} {$round < 40} {incr round} {
        foreach inst $cells {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal]} {
                    set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
                } else {
                    set driver [driver_iterm $net]
                    set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
                }
                foreach other $others {
                    set neighbour [$other getInst]
                    if {[dict exists $estimate [$neighbour getName]]} {
                        lassign [dict get $estimate [$neighbour getName]] x y
                    } elseif {[$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
                        lassign [inst_center $neighbour] x y
                    } else {
                        continue
                    }
                    lappend xs $x
                    lappend ys $y
                }
                foreach bterm [$net getBTerms] {
                    lassign [pin_location $bterm] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs]} {
                dict set estimate [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
            }
        }
    }
    foreach inst $cells {
        if {![dict exists $estimate [$inst getName]]} { flow_fail "new cell [$inst getName] connects to nothing placed" }
        lassign [dict get $estimate [$inst getName]] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    puts "seeded [llength $cells] new cells"
}

# ============================================================================
# Trees
# ============================================================================

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    flow_fail "no root above net [$net getName]"
}

# Every net below a root through buffers and delay cells
proc buffer_tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
            set output [[$iterm getInst] findITerm X]
            if {[$output getNet] ne "NULL" && [$output getNet] ni $nets} { lappend nets [$output getNet] }
        }
    }
    return $nets
}

# Leaves of an ungated clock tree, which drive flip-flops, and the nets one
# level up, which drive leaf buffers
proc clock_tree {root} {
    set nets [buffer_tree_nets $root]
    set leaves {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    set upper {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
            if {[[[$iterm getInst] findITerm X] getNet] in $leaves} {
                lappend upper $net
                break
            }
        }
    }
    puts "clock tree of [$root getName]: [llength $nets] nets, [llength $leaves] leaves, [llength $upper] one level up"
    list $leaves $upper
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

proc net_center {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [inst_center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

proc nearest_free {nets x y} {
    set best NULL
    set best_distance 1e18
    foreach net $nets {
        if {[load_count $net] >= $::fanout_limit} continue
        lassign [net_center $net] nx ny
        set distance [expr {hypot($nx - $x, $ny - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    list $best $best_distance
}

# Loads join a direct net with a free slot within the radius (um), or a
# new buffer for each group of up to eight, on a free slot of the upper nets.
# Where the upper nets have fewer free slots than there are groups, and an
# extra level is allowed, the group buffers are grouped in turn.
proc free_slots {nets} {
    set free 0
    foreach net $nets { incr free [expr {max(0, $::fanout_limit - [load_count $net])}] }
    return $free
}

proc attach_loads {loads direct upper master name_prefix radius {extra_levels 0}} {
    set remaining {}
    set joined 0
    foreach iterm [lsort -command compare_iterms $loads] {
        lassign [inst_center [$iterm getInst]] x y
        lassign [nearest_free $direct $x $y] net distance
        if {$net ne "NULL" && $distance <= $radius * $::dbu} {
            $iterm connect $net
            incr joined
        } else {
            lappend remaining $iterm
        }
    }
    set buffers {}
    set cell [[ord::get_db] findMaster $master]
    while {[llength $remaining]} {
        set remaining [lsort -command compare_iterms $remaining]
        set seed [lindex $remaining 0]
        lassign [inst_center [$seed getInst]] sx sy
        set ranked [lsort -real -index 1 [lmap iterm $remaining {
            lassign [inst_center [$iterm getInst]] x y
            list $iterm [expr {hypot($x - $sx, $y - $sy)}]
        }]]
        set group [lmap entry [lrange $ranked 0 [expr {$::fanout_limit - 1}]] { lindex $entry 0 }]
        set remaining [lmap entry [lrange $ranked $::fanout_limit end] { lindex $entry 0 }]
        set xs {}
        set ys {}
        foreach iterm $group {
            lassign [inst_center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set name ${name_prefix}_[llength $buffers]
        set buffer [odb::dbInst_create $::block $cell $name]
        if {$buffer eq "NULL"} { flow_fail "cell $name exists already" }
        set net [odb::dbNet_create $::block ${name}_net]
        [$buffer findITerm X] connect $net
        foreach iterm $group { $iterm connect $net }
        $buffer setLocation [expr {$cx - [$cell getWidth] / 2}] [expr {$cy - [$cell getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        puts [format "%s: buffer %s for %d loads at %.1f %.1f um" $name_prefix $name [llength $group] \
                  [expr {$cx / double($::dbu)}] [expr {$cy / double($::dbu)}]]
    }
    set inputs [lmap buffer $buffers { $buffer findITerm A }]
    if {[llength $inputs] > [free_slots $upper] && $extra_levels > 0} {
        attach_loads $inputs {} $upper $master ${name_prefix}_up $radius [expr {$extra_levels - 1}]
    } else {
        foreach input $inputs {
            lassign [inst_center [$input getInst]] x y
            lassign [nearest_free $upper $x $y] source distance
            if {$source eq "NULL"} { flow_fail "no free slot one level up for [[$input getInst] getName]" }
            $input connect $source
            puts [format "%s: %s fed from %s (%.1f um)" $name_prefix [[$input getInst] getName] [$source getName] \
                      [expr {$distance / double($::dbu)}]]
        }
    }
    puts "$name_prefix: $joined loads joined nets with a free slot, [llength $buffers] new buffers"
}

proc compare_iterms {a b} {
    string compare "[[$a getInst] getName]/[[$a getMTerm] getName]" "[[$b getInst] getName]/[[$b getMTerm] getName]"
}

# ============================================================================
# Scan chains
# ============================================================================

proc clock_port {inst} {
    set net [[$inst findITerm [expr {[string match sg13g2_dllrq* [[$inst getMaster] getName]] ? "GATE_N" : "CLK"}]] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} { return unknown }
        set source [$driver getInst]
        switch -glob -- [[$source getMaster] getName] {
            sg13g2_slgcp_* { set net [[$source findITerm CLK] getNet] }
            sg13g2_buf_* -
            sg13g2_dlygate* { set net [[$source findITerm A] getNet] }
            sg13g2_sdf* { set net [[$source findITerm CLK] getNet] }
            default { return unknown }
        }
    }
    return unknown
}

proc scan_data_iterm {inst} {
    $inst findITerm [expr {[string match sg13g2_dllrq* [[$inst getMaster] getName]] ? "D" : "SCD"}]
}

# The next chain element behind a net, through buffers, delay cells and
# inverter pairs that the repairs put on the scan path
proc next_scan_element {net} {
    set nets [list [list $net 0]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] current inverted
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* [[$inst getMaster] getName]])} {
                if {$inverted} { flow_fail "the scan path into [$inst getName] is inverted" }
                return $inst
            }
            if {[is_repeater $inst]} {
                lappend nets [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]] && !$inverted} { return END }
        }
    }
    return NULL
}

proc trace_chains {} {
    set chains {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set cells {}
        for {set step 0} {$step < 100000} {incr step} {
            set inst [next_scan_element $net]
            if {$inst eq "END"} break
            if {$inst eq "NULL"} { flow_fail "chain $chain breaks after [llength $cells] cells" }
            lappend cells $inst
            set net [[$inst findITerm Q] getNet]
        }
        lappend chains $cells
    }
    return $chains
}

proc write_chains {chains path} {
    set file [open $path w]
    puts $file "# chain position kind instance clock"
    set chain 0
    foreach cells $chains {
        set position 0
        foreach inst $cells {
            set kind [expr {[string match sg13g2_dllrq* [[$inst getMaster] getName]] ? "latch" : "flop"}]
            puts $file [format "%d %4d %s %s %s" $chain $position $kind [string map {\\ {}} [$inst getName]] [clock_port $inst]]
            incr position
        }
        incr chain
    }
    close $file
}

proc stitch_new_flops {flops listing} {
    set chains [trace_chains]
    set total [llength $flops]
    foreach cells $chains { incr total [llength $cells] }
    set cap [expr {int(ceil($total / 8.0)) + $::env(ECO_CHAIN_SLACK)}]

    # Links between two flip-flops of one clock
    set links {}
    set lengths {}
    set chain 0
    foreach cells $chains {
        lappend lengths [llength $cells]
        for {set position 0} {$position < [llength $cells] - 1} {incr position} {
            set from [lindex $cells $position]
            set to   [lindex $cells [expr {$position + 1}]]
            if {[string match sg13g2_dllrq* [[$from getMaster] getName]] || [string match sg13g2_dllrq* [[$to getMaster] getName]]} continue
            set clock [clock_port $from]
            if {$clock ne [clock_port $to]} continue
            lassign [inst_center $from] x0 y0
            lassign [inst_center $to] x1 y1
            lappend links [list $chain $position $clock [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $to]
        }
        incr chain
    }

    # Nearest link with room in its chain
    set assigned {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
        set clock [clock_port $inst]
        lassign [inst_center $inst] x y
        set best {}
        set best_distance 1e18
        foreach link $links {
            lassign $link chain position link_clock lx ly
            if {$link_clock ne $clock || [lindex $lengths $chain] >= $cap} continue
            set distance [expr {hypot($lx - $x, $ly - $y)}]
            if {$distance < $best_distance} {
                set best $link
                set best_distance $distance
            }
        }
        if {$best eq ""} { flow_fail "no chain link of $clock with room for [$inst getName]" }
        lassign $best chain position
        lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
        dict lappend assigned "$chain $position" $inst
    }

    # Insertion, nearest first from the link's start
    dict for {key group} $assigned {
        lassign $key chain position
        set link [lsearch -inline -index 1 [lsearch -all -inline -index 0 $links $chain] $position]
        set to [lindex $link 5]
        set from [lindex [lindex $chains $chain] $position]
        lassign [inst_center $from] px py
        set ordered {}
        while {[llength $group]} {
            set ranked [lsort -real -index 1 [lmap inst $group {
                lassign [inst_center $inst] x y
                list $inst [expr {hypot($x - $px, $y - $py)}]
            }]]
            set next [lindex $ranked 0 0]
            lappend ordered $next
            set group [lmap entry [lrange $ranked 1 end] { lindex $entry 0 }]
            lassign [inst_center $next] px py
        }
        set link_iterm [scan_data_iterm $to]
        set net [$link_iterm getNet]
        foreach inst $ordered {
            set data [scan_data_iterm $inst]
            $data disconnect
            $data connect $net
            set net [[$inst findITerm Q] getNet]
        }
        $link_iterm disconnect
        $link_iterm connect $net
    }

    set chains [trace_chains]
    set stitched 0
    set report {}
    set chain 0
    foreach cells $chains {
        incr stitched [llength $cells]
        lappend report "chain $chain: [llength $cells] cells"
        incr chain
    }
    puts [join $report \n]
    if {$stitched != $total} { flow_fail "$stitched cells on the chains, $total expected" }
    write_chains $chains $listing
}
