# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set sram_cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
if {[info exists ::env(FLOW_SRAMS)] && $::env(FLOW_SRAMS) ne ""} { set sram_cells $::env(FLOW_SRAMS) }
foreach cell $sram_cells {
    read_lef $platform/lef/$cell.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_top [expr {[$core yMax] / double($dbu)}]
source $flow_dir/floorplan_plan.tcl
if {[info exists ::env(FLOW_PLAN_TCL)] && $::env(FLOW_PLAN_TCL) ne ""} { source $::env(FLOW_PLAN_TCL) }

set results {}
proc result {item ok detail} {
    lappend ::results [list $item [expr {$ok ? "pass" : "FAIL"}] $detail]
}

# ============================================================================
# Utilization
# ============================================================================

# Cell area after placement plus SRAM area over the core, held to the
# trial range until RTL freeze fixes the outline at 52%.
set utilization_min 45.0
set utilization_max 60.0
if {[info exists plan_utilization]} { lassign $plan_utilization utilization_min utilization_max }

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {([$core dx] / double($dbu)) * ([$core dy] / double($dbu))}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
    [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2; range %g%% to %g%%)" \
        $utilization $cell_area $macro_area $core_area $utilization_min $utilization_max]

# ============================================================================
# Macros
# ============================================================================

set placed {}
set macro_faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set role [macro_role $inst]
    if {$role eq "" || [dict exists $placed $role]} {
        lappend macro_faults "[$inst getName] has no single role"
        continue
    }
    dict set placed $role $inst
}
foreach entry $plan_macros {
    lassign $entry kind pair half x y orient side halo
    set role [lrange $entry 0 2]
    if {![dict exists $placed $role]} { lappend macro_faults "no macro for $role"; continue }
    set inst [dict get $placed $role]
    lassign [box_of $inst] x0 y0
    if {abs($x0 - round($x * $dbu)) > 5 || abs($y0 - round($y * $dbu)) > 5} {
        lappend macro_faults [format "%s at %.3f %.3f, planned %.3f %.3f" $role \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $x $y]
    }
    if {[$inst getOrient] ne $orient} { lappend macro_faults "$role is [$inst getOrient], planned $orient" }
    set found [pin_side $inst]
    if {$found ne $side} { lappend macro_faults "$role has pins $found, planned $side" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend macro_faults "$role is [$inst getPlacementStatus]" }
}
result macros [expr {[llength $macro_faults] == 0}] \
    [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "[dict size $placed] placed, oriented and facing as planned"}]

# ============================================================================
# Keep-outs
# ============================================================================

set halos {}
foreach entry $plan_macros {
    set role [lrange $entry 0 2]
    if {[dict exists $placed $role]} { lappend halos [halo_box [dict get $placed $role] [lindex $entry 7] $core_box] }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    if {[$inst getPlacementStatus] eq "NONE"} { lappend intruders "[$inst getName] unplaced"; continue }
    foreach halo $halos {
        if {[boxes_overlap [box_of $inst] $halo]} { lappend intruders [$inst getName]; break }
    }
}
result keep_outs [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells in halos, such as [lrange $intruders 0 2]" : "no cell inside a macro halo"}]

# ============================================================================
# Pins
# ============================================================================

set die [$block getDieArea]
set sides {south {} west {} north {} east {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } else {
        set side none
    }
    dict lappend sides $side [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}
set misplaced [concat [dict get $sides north] [dict get $sides east]]
if {[dict exists $sides none]} { set misplaced [concat $misplaced [dict get $sides none]] }
result pin_sides [expr {[llength $misplaced] == 0 && [llength [dict get $sides west]] == [llength $west_pins]}] \
    "[llength [dict get $sides south]] south, [llength [dict get $sides west]] west, [llength $misplaced] elsewhere"

# South order
set order {}
set file [open $::env(FLOW_SOUTH_PINS)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend order [lindex $line 0] [lindex $line 1]
}
close $file
set south [lsort -integer -index 1 [dict get $sides south]]
set faults {}
if {[llength $south] != [dict size $order]} { lappend faults "[llength $south] south pins, the order file [dict size $order]" }
foreach pin $south {name x} $order {
    if {$pin eq "" || $name eq ""} break
    if {[lindex $pin 0] ne $name} { lappend faults "[lindex $pin 0] where the file has $name"; continue }
    if {abs([lindex $pin 1] / double($dbu) - $x) > 0.5} {
        lappend faults [format "%s at x %.2f, the file %.2f" $name [expr {[lindex $pin 1] / double($dbu)}] $x]
    }
}
result south_order [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "[llength $south] pins in the file's order, each within 0.5 um"}]

# West order and clock pins
# A derivative's plan gives its own span as west_span and clock place as
# west_clock_y.
set span [expr {[info exists west_span] ? $west_span : {40.0 460.0}}]
set clock_y [expr {[info exists west_clock_y] ? $west_clock_y : 250.0}]
set west [lsort -integer -index 2 [dict get $sides west]]
set faults {}
foreach pin $west name $west_pins {
    if {[lindex $pin 0] ne $name} { lappend faults "[lindex $pin 0] where the plan has $name" }
    set y [expr {[lindex $pin 2] / double($dbu)}]
    if {$y < [lindex $span 0] - 0.5 || $y > [lindex $span 1] + 0.5} { lappend faults "[lindex $pin 0] at y $y" }
    if {[lindex $pin 0] in {core_clk axi_clk} && abs($y - $clock_y) > 10.0} { lappend faults "[lindex $pin 0] at y $y" }
}
result west_order [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : [format "%d pins from y %.0f to %.0f, clocks near y %.0f" [llength $west] {*}$span $clock_y]}]

# ============================================================================
# Routing layers
# ============================================================================

set faults {}
foreach kind {FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS} {
    if {[lindex [split $::env($kind) -] end] ne "Metal5"} { lappend faults "$kind is $::env($kind)" }
}
foreach side {south west} layer [list $south_layer $west_layer] {
    foreach pin [dict get $sides $side] {
        if {[lindex $pin 3] ne $layer} { lappend faults "[lindex $pin 0] on [lindex $pin 3]" }
    }
}
set allowed_signal {Metal1 Metal2 Metal3 Metal4 Metal5}
set wired 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wired
        foreach shape [$wire getShapes] {
            set layer [[$shape getTechLayer] getName]
            if {[$shape isVia]} continue
            if {$layer ni $allowed_signal} { lappend faults "[$net getName] on $layer"; break }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$sbox getTechLayer] getName]
            }
            if {$layer eq "TopMetal2"} { lappend faults "[$net getName] grid on TopMetal2"; break }
        }
    }
}
result routing_layers [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "signals up to Metal5, pins on $south_layer and $west_layer, TopMetal2 unused ($wired nets wired)"}]

# ============================================================================
# Scan chains
# ============================================================================

proc is_flop {inst}  { string match sg13g2_sdf* [[$inst getMaster] getName] }
proc is_latch {inst} { expr {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} }

proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            switch -glob [[$inst getMaster] getName] {
                sg13g2_slgcp_* -
                sg13g2_lgcp_*  { set next [[$inst findITerm CLK] getNet] }
                sg13g2_buf_*   { set next [[$inst findITerm A] getNet] }
                default        { return "unknown:[$inst getName]" }
            }
        }
        set net $next
    }
    return unknown
}

# Follows a net through buffers, delay cells and inverters to the scan
# inputs that it feeds, and tells each one's polarity.
proc scan_sinks {net} {
    set sinks {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set pin    [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {([is_flop $inst] && $pin eq "SCD") || ([is_latch $inst] && $pin eq "D")} {
                lappend sinks [list $inst $inverted]
            } elseif {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} $master] && $pin eq "A"} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend nets [list $out $inverted] }
            } elseif {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets [list $out [expr {!$inverted}]] }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend sinks [list [$bterm getName] $inverted] }
        }
    }
    return $sinks
}

# First stages of the reset synchronizers, which sample a reset pin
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
set first_stages {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && [string match *_rst_n [driving_port [[$inst findITerm D] getNet]]]} {
        lappend first_stages [$inst getName]
    }
}

set on_chain {}
set faults {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend faults "scan_in\[$chain\] drives nothing"; continue }
    set net [$port getNet]
    set previous NULL
    set length 0
    while 1 {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} { lappend faults "chain $chain splits or stops after $length cells"; break }
        lassign [lindex $sinks 0] sink inverted
        if {$inverted} { lappend faults "chain $chain is inverted after $length cells" }
        if {$sink eq "scan_out\[$chain\]"} {
            if {$previous ne "NULL" && [$previous getName] in $first_stages} {
                lappend faults "chain $chain ends on synchronizer stage [$previous getName]"
            }
            break
        }
        if {[string match scan_out* $sink]} { lappend faults "chain $chain ends at $sink"; break }
        if {[dict exists $on_chain [$sink getName]]} { lappend faults "[$sink getName] is on two chains or a loop"; break }
        dict set on_chain [$sink getName] $chain
        incr length
        if {[is_latch $sink]} {
            set gate [clock_source [[$sink findITerm GATE_N] getNet]]
            set reset [[$sink findITerm RESET_B] getNet]
            set tied 0
            if {$reset ne "NULL"} {
                foreach iterm [$reset getITerms] {
                    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} { set tied 1 }
                }
            }
            if {!$tied} { lappend faults "latch [$sink getName] has RESET_B untied" }
            if {$previous ne "NULL" && [is_flop $previous] && $gate ne [clock_source [[$previous findITerm CLK] getNet]]} {
                lappend faults "latch [$sink getName] is not clocked by the flop before it"
            }
        } else {
            set clock [clock_source [[$sink findITerm CLK] getNet]]
            if {$clock ni {core_clk axi_clk}} { lappend faults "[$sink getName] clocked from $clock" }
            if {$previous ne "NULL" && [is_flop $previous]
                && $clock ne [clock_source [[$previous findITerm CLK] getNet]]} {
                lappend faults "chain $chain changes clock at [$sink getName] without a lockup latch"
            }
        }
        set previous $sink
        set net [[$sink findITerm Q] getNet]
        if {$net eq "NULL"} { lappend faults "[$sink getName] has no Q net"; break }
    }
    lappend lengths $length
}
set flop_count 0
set missing {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        incr flop_count
        if {![dict exists $on_chain [$inst getName]]} { lappend missing [$inst getName] }
    } elseif {[regexp {^sg13g2_(df|dl[hl])} [[$inst getMaster] getName]]} {
        if {![is_latch $inst] || ![dict exists $on_chain [$inst getName]]} { lappend faults "[$inst getName] is no scan cell" }
    }
}
if {[llength $missing]} { lappend faults "[llength $missing] flops on no chain, such as [lrange $missing 0 2]" }
if {[llength $first_stages] != 2} { lappend faults "[llength $first_stages] synchronizer first stages found, 2 expected" }
result scan_chains [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "8 chains of [join $lengths {, }] cells hold all $flop_count flops"}]

# ============================================================================
# Summary
# ============================================================================

set failed 0
puts [format "%-16s %-6s %s" check result detail]
foreach entry $results {
    puts [format "%-16s %-6s %s" {*}$entry]
    if {[lindex $entry 1] ne "pass"} { incr failed }
}
if {$failed} {
    puts "FLOORPLAN CHECK FAIL ($failed of [llength $results]) on $::env(CHECK_DEF)"
    exit 1
}
puts "FLOORPLAN CHECK PASS on $::env(CHECK_DEF)"
exit 0
