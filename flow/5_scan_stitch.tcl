# ----------------------------------------------------------------------------
# 5_scan_stitch.tcl : eight scan chains stitched by location
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
load_stage 4_global_place

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set chain_count 8

# Clock of each flip-flop
# Follows the clock net back through buffers and clock gates to its port.
# Gated core_clk branches count as core_clk.
proc clock_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "~[$bterm getName]" : [$bterm getName]}]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return unknown }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_slgcp_* -
            sg13g2_lgcp_*  { set net [[$inst findITerm CLK] getNet] }
            sg13g2_buf_*   { set net [[$inst findITerm A] getNet] }
            sg13g2_inv_*   { set net [[$inst findITerm A] getNet]; set inverted [expr {!$inverted}] }
            default        { return "unknown:[$inst getName]" }
        }
        if {$net eq "NULL"} { return unknown }
    }
    return unknown
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock ni {core_clk axi_clk}} { flow_fail "flip-flop [$inst getName] is clocked from $clock" }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $clock $x $y]
}
set flop_count [llength $flops]
puts "$flop_count flip-flops to stitch"

# Reset synchronizers
# A first stage samples a reset pin as data. It must feed its second stage
# and nothing else, so each second stage follows its first stage on the
# chain and no chain ends on a first stage.
proc driving_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set sync_next {}
foreach entry $flops {
    set inst [lindex $entry 0]
    if {![string match *_rst_n [driving_port [[$inst findITerm D] getNet]]]} continue
    set second {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst && [[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$load getMaster] getName]]} {
            lappend second $load
        }
    }
    if {[llength $second] != 1} { flow_fail "synchronizer stage [$inst getName] feeds [llength $second] flops" }
    dict set sync_next [$inst getName] [lindex $second 0]
    puts "synchronizer [$inst getName] -> [[lindex $second 0] getName]"
}
if {[dict size $sync_next] != 2} { flow_fail "[dict size $sync_next] reset synchronizers found, 2 expected" }

# Chain order
# The flops are cut into eight stripes of equal count by height. Each chain
# takes its stripe's axi_clk flops first, since they lie at the west edge,
# then runs east and back west through the core_clk flops in bands, so both
# ends of every chain are near the scan pins on the west edge.
set by_height [lsort -integer -index 3 $flops]
set stripe_size [expr {int(ceil($flop_count / double($chain_count)))}]

proc serpentine {entries bands} {
    set entries [lsort -integer -index 3 $entries]
    set per_band [expr {int(ceil([llength $entries] / double($bands)))}]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set part [lrange $entries [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
        if {$band % 2} {
            lappend order {*}[lsort -integer -decreasing -index 2 $part]
        } else {
            lappend order {*}[lsort -integer -index 2 $part]
        }
    }
    return $order
}

set chains {}
set seconds [dict values $sync_next]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stripe [lrange $by_height [expr {$chain * $stripe_size}] [expr {($chain + 1) * $stripe_size - 1}]]
    set axi {}
    set core {}
    foreach entry $stripe {
        if {[lindex $entry 0] in $seconds} continue
        if {[lindex $entry 1] eq "axi_clk"} { lappend axi $entry } else { lappend core $entry }
    }
    set height [expr {([lindex $stripe end 3] - [lindex $stripe 0 3]) / double($dbu)}]
    set bands [expr {max(2, 2 * round($height / 60.0))}]
    set order [concat [serpentine $axi 2] [serpentine $core $bands]]

    set cells {}
    foreach entry $order {
        lappend cells [lindex $entry 0]
        set name [[lindex $entry 0] getName]
        if {[dict exists $sync_next $name]} { lappend cells [dict get $sync_next $name] }
    }
    lappend chains $cells
}

# Stitching
set tie_high  [[ord::get_db] findMaster sg13g2_tiehi]
set lockup    [[ord::get_db] findMaster sg13g2_dllrq_1]
set latches   0

proc clock_of {inst} { clock_source [[$inst findITerm CLK] getNet] }

proc connect_scan_data {net inst} {
    set iterm [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_dllrq_1" ? "D" : "SCD"}]]
    $iterm disconnect
    $iterm connect $net
}

# Removes a net that drives nothing, with the buffers and ties that
# drive it and nothing else.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead_drivers $input }
}

set listing [open $flow_out/scan_chains.txt w]
puts $listing "# chain position kind instance clock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set cells [lindex $chains $chain]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} { flow_fail "no port scan_in\[$chain\]" }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    set previous NULL
    set position 0
    foreach inst $cells {
        set clock [clock_of $inst]

        # Lockup latch
        # Where the clock changes, a latch open while the launching clock
        # is low holds the bit for half a cycle, so that skew between the
        # two trees cannot shift it twice.
        if {$previous ne "NULL" && $clock ne [clock_of $previous]} {
            set name "scan_lockup_$chain"
            set latch [odb::dbInst_create $block $lockup $name]
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
            set high [odb::dbNet_create $block "${name}_high"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            lassign [$previous getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $latch setPlacementStatus PLACED
            $tie setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $tie setPlacementStatus PLACED
            connect_scan_data $net $latch
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net
            puts $listing [format "%d %4d latch %s %s" $chain $position $name [clock_of $previous]]
            incr position
            incr latches
        }

        connect_scan_data $net $inst
        set net [[$inst findITerm Q] getNet]
        puts $listing [format "%d %4d flop %s %s" $chain $position [string map {\\ {}} [$inst getName]] $clock]
        incr position
        set previous $inst
    }

    # Scan output
    # The RTL ties the port low. The port moves to the chain's last flop,
    # and the tie with any buffers behind it is removed, or the old net
    # would keep the port's name with a second driver.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} { flow_fail "no port scan_out\[$chain\]" }
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_dead_drivers $old
    }
    $scan_out connect $net
    puts "chain $chain: $position cells"
}
close $listing

connect_supplies

# Checks
set stitched 0
foreach cells $chains { incr stitched [llength $cells] }
if {$stitched != $flop_count} { flow_fail "$stitched flops on chains, $flop_count in the design" }
puts "$latches lockup latches"

save_stage 5_scan_stitch
