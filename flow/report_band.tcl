# ----------------------------------------------------------------------------
# report_band.tcl : free row area and placed cell area below a height
# ----------------------------------------------------------------------------

# Reads BAND_DEF and sums, below BAND_TOP um, the row area that no
# placement blockage covers and the area of the standard cells whose
# centre lies there, fill cells and macros aside.
source [file join [file dirname [info script]] common.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(BAND_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set top   [expr {round($::env(BAND_TOP) * $dbu)}]

set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free length of each row below the top, less the blockages over it
set free 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $top} continue
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$by1 <= [$box yMin] || $by0 >= [$box yMax]} continue
        set cut {}
        foreach span $spans {
            lassign $span x0 x1
            if {$bx1 <= $x0 || $bx0 >= $x1} { lappend cut $span; continue }
            if {$bx0 > $x0} { lappend cut [list $x0 $bx0] }
            if {$bx1 < $x1} { lappend cut [list $bx1 $x1] }
        }
        set spans $cut
    }
    foreach span $spans {
        set free [expr {$free + ([lindex $span 1] - [lindex $span 0]) * double([$box dy]) / $dbu / $dbu}]
    }
}

set cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 >= $top} continue
    set cells [expr {$cells + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
if {$free <= 0} { flow_fail "no free rows below y $::env(BAND_TOP) um in $::env(BAND_DEF)" }
puts [format "band below y %.2f um in %s: free rows %.0f um2, cells %.0f um2, %.1f%%" \
          $::env(BAND_TOP) $::env(BAND_DEF) $free $cells [expr {100.0 * $cells / $free}]]
