# ============================================================================
# check_layout_targets.tcl : utilization, outline aspect and south pins
# ============================================================================

set platform $::env(PLATFORM_DIR)
set srams    {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
if {[info exists ::env(CHECK_SRAMS)] && $::env(CHECK_SRAMS) ne ""} { set srams $::env(CHECK_SRAMS) }
set frozen   [expr {[info exists ::env(CHECK_RTL_FROZEN)] && $::env(CHECK_RTL_FROZEN) eq "yes"}]

proc fail {message} {
    puts "LAYOUT TARGETS FAIL: $message"
    exit 1
}

set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach cell $srams { lappend lefs $platform/lef/$cell.lef }
foreach file [concat $lefs [list $::env(CHECK_PLACED_DEF) $::env(CHECK_DEF) $::env(CHECK_SOUTH_PINS)]] {
    if {![file readable $file]} { fail "cannot read $file" }
}

set results {}
proc result {item verdict value limit} {
    lappend ::results [list $item $verdict $value $limit]
}

# ============================================================================
# Utilization
# ============================================================================

# Measured on the placed design before the clock tree, in a database of its
# own, since the session's design is the final DEF.
set placed_db [odb::dbDatabase_create]
foreach lef $lefs { odb::read_lef $placed_db $lef }
set chip [odb::read_def [$placed_db getTech] $::env(CHECK_PLACED_DEF)]
if {$chip eq "NULL" || $chip eq ""} { fail "cannot load $::env(CHECK_PLACED_DEF)" }
set placed [$chip getBlock]
set dbu    [$placed getDefUnits]

set cell_area  0.0
set macro_area 0.0
set clock_cells 0
foreach inst [$placed getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    if {[$inst getPlacementStatus] eq "NONE"} { fail "[$inst getName] is not placed in $::env(CHECK_PLACED_DEF)" }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { incr clock_cells }
}
if {$clock_cells > 0} { fail "$::env(CHECK_PLACED_DEF) holds $clock_cells clock tree cells, and utilization is taken before the tree" }
set core [$placed getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The outline is fixed at RTL freeze from 52%, with the core rounded to about
# 10 um as in 2,165 x 1,082 to 2,160 x 1,080 um. That rounding moves the figure
# by up to 0.7 points, so the target is held to 52 +/- 1.0 from then on.
# A derivative in another outline gives its own figure as
# CHECK_UTILIZATION, derived in its floorplan from the same areas.
set target    52.0
set tolerance 1.0
if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) ne ""} { set target $::env(CHECK_UTILIZATION) }
set band [format "%g%% +/- %.1f" $target $tolerance]
set detail [format "%.2f%% (cells %.0f, SRAMs %.0f, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {!$frozen} {
    result utilization report $detail "$band after RTL freeze"
} else {
    result utilization [expr {abs($utilization - $target) <= $tolerance ? "pass" : "FAIL"}] $detail $band
}

# ============================================================================
# Outline
# ============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $srams { read_lef $platform/lef/$cell.lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$width / $height}]
set core_aspect [expr {[$core dx] / double([$core dy])}]
set detail [format "%.3f (die %.2f x %.2f um, core %.3f)" $aspect $width $height $core_aspect]
# A derivative whose plan sets another outline gives its band as
# CHECK_ASPECT, low and high.
set aspect_band {1.8 2.2}
if {[info exists ::env(CHECK_ASPECT)] && $::env(CHECK_ASPECT) ne ""} { set aspect_band $::env(CHECK_ASPECT) }
lassign $aspect_band aspect_low aspect_high
result aspect [expr {$aspect >= $aspect_low && $aspect <= $aspect_high ? "pass" : "FAIL"}] $detail "$aspect_low to $aspect_high, wider than tall"

# ============================================================================
# South pins
# ============================================================================

set order {}
set pin_file [open $::env(CHECK_SOUTH_PINS)]
foreach line [split [read $pin_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        fail "cannot parse '$line' in $::env(CHECK_SOUTH_PINS)"
    }
    lappend order $line
}
close $pin_file

set south {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} {
        lappend south [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    }
}
set south [lsort -real -index 1 $south]

set faults {}
if {[llength $south] != [llength $order]} {
    lappend faults "[llength $south] pins on the south edge, [llength $order] in the file"
}
foreach pin $south entry $order {
    lassign $pin name x
    lassign $entry planned planned_x
    if {$name ne $planned} {
        lappend faults "$name where the file has $planned"
    } elseif {abs($x - $planned_x) > 0.5} {
        lappend faults [format "%s at x %.2f, the file %.2f" $name $x $planned_x]
    }
}
set detail [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "[llength $south] pins in order, each within 0.5 um"}]
result south_order [expr {[llength $faults] ? "FAIL" : "pass"}] $detail "order and x of the pin file"

# ============================================================================
# Summary
# ============================================================================

set failed 0
puts [format "%-12s %-7s %-36s %s" target result limit measured]
foreach entry $results {
    lassign $entry item verdict value limit
    puts [format "%-12s %-7s %-36s %s" $item $verdict $limit $value]
    if {$verdict eq "FAIL"} { incr failed }
}
if {$failed} {
    puts "LAYOUT TARGETS FAIL ($failed of [llength $results]) on $::env(CHECK_DEF)"
    exit 1
}
puts "LAYOUT TARGETS PASS on $::env(CHECK_DEF), placed design $::env(CHECK_PLACED_DEF)"
exit 0
