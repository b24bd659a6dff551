# ----------------------------------------------------------------------------
# spare_place.tcl : spare cell groups on a staggered grid
# ----------------------------------------------------------------------------

# Sourced by the global placement stage after the landing registers and
# before global placement, when FLOW_SPARE_TCL names it.

set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set core       [$block getCoreArea]
set core_x0    [$core xMin]
set core_y0    [$core yMin]
set core_x1    [$core xMax]
set core_y1    [$core yMax]
set row        [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set spare_reach      [expr {round(200.0 * $dbu)}]
set spare_steps {}
foreach {point_step row_step} {360 203} {
    lappend spare_steps [expr {round($point_step * $dbu)}] [expr {round($row_step * $dbu)}]
}
set spare_area_limit 6000.0

# Sampled cell places are held this far inside the reach, for the spacing
# of the samples and the width of a cell.
set spare_sample_step [expr {round(3.0 * $dbu)}]
set spare_margin      [expr {round(2.0 * $dbu)}]

# ============================================================================
# Group
# ============================================================================

# Cells of a group, in three rows of at most 16.8 um, narrow enough for
# the free side of the sum register channel
# name   cell               row
set spare_cells {
    flop_0  sg13g2_sdfrbpq_1 0
    mux_0   sg13g2_mux2_1    1
    buf_0   sg13g2_buf_4     1
    aoi_0   sg13g2_a21oi_1   1
    oai_0   sg13g2_o21ai_1   1
    nand_0  sg13g2_nand2_1   1
    nor_0   sg13g2_nor2_1    2
    inv_0   sg13g2_inv_1     2
    inv_1   sg13g2_inv_1     2
    tie_0   sg13g2_tielo     2
    tie_1   sg13g2_tielo     2
    tie_2   sg13g2_tielo     2
}
set spare_rows 3

# Tied inputs in the order of the ties, eight at most on each
set spare_ties {
    tie_0 {flop_0/D inv_0/A inv_1/A buf_0/A nand_0/A nand_0/B}
    tie_1 {nor_0/A nor_0/B mux_0/A0 mux_0/A1 mux_0/S aoi_0/A1}
    tie_2 {aoi_0/A2 aoi_0/B1 oai_0/A1 oai_0/A2 oai_0/B1}
}

# A derivative may change the group and its budget, and list each group's
# clock in a plan file, in settings that FLOW_SPARE_SETTINGS names.
if {[info exists ::env(FLOW_SPARE_SETTINGS)] && $::env(FLOW_SPARE_SETTINGS) ne ""} { source $::env(FLOW_SPARE_SETTINGS) }

set spare_width 0
for {set lower 0} {$lower < $spare_rows} {incr lower} {
    set width 0
    foreach {name cell place} $spare_cells {
        if {$place == $lower} { incr width [[[ord::get_db] findMaster $cell] getWidth] }
    }
    set spare_width [expr {max($spare_width, $width)}]
}
set spare_height [expr {$spare_rows * $row_height}]

# ============================================================================
# Free rows
# ============================================================================

# Row spans by their lower edge, less blockages and macros
proc subtract_span {spans lo hi} {
    set result {}
    foreach span $spans {
        lassign $span a b
        if {$hi <= $a || $b <= $lo} { lappend result $span; continue }
        if {$a < $lo} { lappend result [list $a $lo] }
        if {$hi < $b} { lappend result [list $hi $b] }
    }
    return $result
}

set row_spans {}
set row_orient {}
foreach item [$block getRows] {
    set box [$item getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$item getOrient]
}

set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set free_spans {}
dict for {y spans} $row_spans {
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$y < $y1 && $y0 < $y + $row_height} { set spans [subtract_span $spans $x0 $x1] }
    }
    dict set free_spans $y $spans
}

# Taken places: placed cells and the rows of each SRAM's landing registers
set taken {}
set landing {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set macro ""
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
        foreach iterm [[$data getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set macro [[$iterm getInst] getName] }
        }
    }
    if {$macro ne ""} { dict lappend landing $macro [lindex $taken end] }
}
dict for {macro boxes} $landing {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    lappend taken [list [expr {$x0 - 2 * $site_width}] [expr {$y0 - $row_height}] [expr {$x1 + 2 * $site_width}] [expr {$y1 + $row_height}]]
}

# Nearest free place of a group to a point, as its lower-left corner and
# distance from the group's centre
proc nearest_place {px py taken} {
    global free_spans row_height site_width spare_width spare_height spare_rows core_x0
    set best {}
    dict for {y spans} $free_spans {
        set dy [expr {abs($y + $spare_height / 2.0 - $py)}]
        if {[llength $best] && $dy >= [lindex $best 2]} continue
        set pairs $spans
        for {set above 1} {$above < $spare_rows} {incr above} {
            set upper_y [expr {$y + $above * $row_height}]
            if {![dict exists $free_spans $upper_y]} { set pairs {}; break }
            set joined {}
            foreach a $pairs {
                foreach b [dict get $free_spans $upper_y] {
                    set lo [expr {max([lindex $a 0], [lindex $b 0])}]
                    set hi [expr {min([lindex $a 1], [lindex $b 1])}]
                    if {$hi > $lo} { lappend joined [list $lo $hi] }
                }
            }
            set pairs $joined
        }
        foreach box $taken {
            lassign $box x0 y0 x1 y1
            if {$y < $y1 && $y0 < $y + $spare_height} { set pairs [subtract_span $pairs $x0 $x1] }
        }
        foreach span $pairs {
            lassign $span lo hi
            set lo [expr {$core_x0 + int(ceil(($lo - $core_x0) / double($site_width))) * $site_width}]
            if {$hi - $lo < $spare_width} continue
            set x [expr {round(($px - $spare_width / 2.0 - $core_x0) / double($site_width)) * $site_width + $core_x0}]
            set x [expr {max($lo, min($x, $hi - $spare_width))}]
            set x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
            if {$x + $spare_width > $hi} continue
            set distance [expr {abs($x + $spare_width / 2.0 - $px) + $dy}]
            if {![llength $best] || $distance < [lindex $best 2]} { set best [list $x $y $distance] }
        }
    }
    return $best
}

proc in_obstacle {x y} {
    foreach box $::obstacles {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1} { return 1 }
    }
    return 0
}

# ============================================================================
# Cell places to reach
# ============================================================================

set samples {}
dict for {y spans} $free_spans {
    set cy [expr {$y + $row_height / 2}]
    foreach span $spans {
        lassign $span lo hi
        for {set x $lo} {$x < $hi} {incr x $spare_sample_step} { lappend samples [list $x $cy] }
        lappend samples [list $hi $cy]
    }
}
puts "spare: [llength $samples] cell places sampled in the free rows"

# Reach of a plan's groups, one flag a sample
proc mark_reached {flags cx cy} {
    set index 0
    foreach sample $::samples {
        if {![lindex $flags $index] && abs([lindex $sample 0] - $cx) + abs([lindex $sample 1] - $cy) <= $::spare_reach - $::spare_margin} {
            lset flags $index 1
        }
        incr index
    }
    return $flags
}

proc open_samples {flags {px ""} {py ""}} {
    set result {}
    set index 0
    foreach sample $::samples {
        if {![lindex $flags $index] && ($px eq "" || abs([lindex $sample 0] - $px) + abs([lindex $sample 1] - $py) <= $::spare_reach)} {
            lappend result $sample
        }
        incr index
    }
    return $result
}

# ============================================================================
# Groups
# ============================================================================

# Clocks and resets
set clock_nets [dict create \
    core_clk [[$block findBTerm core_clk] getNet] \
    axi_clk  [[$block findBTerm axi_clk] getNet]]
set reset_nets [dict create \
    core_clk [[[$block findInst u_core_reset.u_bypass] findITerm X] getNet] \
    axi_clk  [[[$block findInst u_axi_reset.u_bypass] findITerm X] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]

# The register block's flip-flops are on axi_clk, so are spares in and
# beside it.
set core_top [expr {$core_y1 / double($dbu)}]
source [file join $flow_dir floorplan_plan.tcl]
if {[info exists ::env(FLOW_PLAN_TCL)] && $::env(FLOW_PLAN_TCL) ne ""} { source $::env(FLOW_PLAN_TCL) }
set register_box [um_box [dict get $plan_regions register_block]]
set axi_reach [expr {round(40.0 * $dbu)}]

proc spare_clock {x y} {
    lassign $::register_box x0 y0 x1 y1
    if {$x >= $x0 - $::axi_reach && $x <= $x1 + $::axi_reach && $y >= $y0 - $::axi_reach && $y <= $y1 + $::axi_reach} {
        return axi_clk
    }
    return core_clk
}

# ============================================================================
# Plans
# ============================================================================

# A plan puts a group in the free rows nearest each grid point of one
# origin. A point on a macro, halo or outside the core takes a group only
# where cells in its reach are still out of reach, and places that no
# point reaches get groups of their own.
proc plan_group {plan_name x y why} {
    upvar $plan_name plan
    dict lappend plan groups [list $x $y $why]
    dict lappend plan taken [list $x $y [expr {$x + $::spare_width}] [expr {$y + $::spare_height}]]
    dict set plan flags [mark_reached [dict get $plan flags] [expr {$x + $::spare_width / 2}] [expr {$y + $::spare_height / 2}]]
}

proc reach_count {open x y} {
    set cx [expr {$x + $::spare_width / 2}]
    set cy [expr {$y + $::spare_height / 2}]
    set count 0
    foreach sample $open {
        if {abs([lindex $sample 0] - $cx) + abs([lindex $sample 1] - $cy) <= $::spare_reach - $::spare_margin} { incr count }
    }
    return $count
}

proc centroid {samples} {
    list [expr {round([tcl::mathop::+ {*}[lmap sample $samples { lindex $sample 0 }]] / double([llength $samples]))}] \
         [expr {round([tcl::mathop::+ {*}[lmap sample $samples { lindex $sample 1 }]] / double([llength $samples]))}]
}

proc plan_groups {origin_x origin_y point_step row_step} {
    global core_x0 core_y0 core_x1 core_y1 spare_width spare_height row_height spare_reach spare_margin dbu
    set plan [dict create groups {} taken $::taken flags [lrepeat [llength $::samples] 0] dropped 0]
    set half [expr {$point_step / 2}]
    set edge_tolerance [expr {round(5.0 * $dbu)}]

    set free {}
    set moved {}
    for {set j -1} {$core_y0 + $origin_y + $j * $row_step <= $core_y1 + $row_step} {incr j} {
        set py [expr {$core_y0 + $origin_y + $j * $row_step}]
        if {$py < $core_y0 - $row_step} continue
        for {set i -1} {$core_x0 + $origin_x + $i * $point_step <= $core_x1 + $half} {incr i} {
            set px [expr {$core_x0 + $origin_x + $i * $point_step + ($j % 2) * $half}]
            if {$px < $core_x0 - $half || $px > $core_x1 + $half} continue
            # A point a few microns outside the core counts as on its edge.
            if {abs($px - $core_x1) <= $edge_tolerance} { set px $core_x1 }
            if {abs($py - $core_y1) <= $edge_tolerance} { set py $core_y1 }
            if {$px >= $core_x0 && $px <= $core_x1 && $py >= $core_y0 && $py <= $core_y1 && ![in_obstacle $px $py]} {
                lappend free [list $px $py]
            } else {
                lappend moved [list $px $py]
            }
        }
    }

    foreach point $free {
        lassign $point px py
        lassign [nearest_place $px $py [dict get $plan taken]] x y
        plan_group plan $x $y [format "point %.0f %.0f" [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
    }

    # Open places are taken from the west. Each round puts a group where it
    # reaches the westernmost open place and the most others, which covers
    # a channel from one end without leaving slivers behind.
    for {set round 0} {$round < 40} {incr round} {
        set open [open_samples [dict get $plan flags]]
        if {![llength $open]} break
        lassign [lindex [lsort -integer -index 0 $open] 0] sx sy
        set best {}
        set best_count 0
        foreach dx {0 40 80 120 160 190} {
            foreach dy {0 -40 40 -80 80 -120 120 -160 160} {
                set place [nearest_place [expr {$sx + round($dx * $dbu)}] [expr {$sy + round($dy * $dbu)}] [dict get $plan taken]]
                if {![llength $place]} continue
                lassign $place x y
                if {abs($x + $spare_width / 2 - $sx) + abs($y + $spare_height / 2 - $sy) > $spare_reach - $spare_margin} continue
                set count [reach_count $open $x $y]
                if {$count > $best_count} { set best [list $x $y]; set best_count $count }
            }
        }
        if {!$best_count} break
        lassign $best x y
        plan_group plan $x $y [format "open places %d" $best_count]
    }
    dict set plan open_after [llength [open_samples [dict get $plan flags]]]
    # Groups that others make needless are taken out, last placed first.
    if {![dict get $plan open_after]} {
        set groups [dict get $plan groups]
        for {set index [expr {[llength $groups] - 1}]} {$index >= 0} {incr index -1} {
            set others [lreplace $groups $index $index]
            set flags [lrepeat [llength $::samples] 0]
            lassign [lindex $groups $index] gx gy
            set gx [expr {$gx + $spare_width / 2}]
            set gy [expr {$gy + $spare_height / 2}]
            set needed 0
            foreach sample $::samples {
                lassign $sample sx sy
                if {abs($sx - $gx) + abs($sy - $gy) > $spare_reach} continue
                set reached 0
                foreach other $others {
                    if {abs($sx - [lindex $other 0] - $spare_width / 2) + abs($sy - [lindex $other 1] - $spare_height / 2) <= $spare_reach - $spare_margin} {
                        set reached 1
                        break
                    }
                }
                if {!$reached} { set needed 1; break }
            }
            if {!$needed} { set groups $others }
        }
        dict set plan groups $groups
    }
    dict set plan dropped [llength $moved]
    dict set plan open [llength [open_samples [dict get $plan flags]]]
    return $plan
}

# Origin
# The grid's origin is the one that needs the fewest groups, judged on
# cell places 24 um apart, and its plan is then made on places 3 um apart.
set fine_samples $samples
set samples {}
foreach sample $fine_samples {
    if {[lindex $sample 0] % round(24.0 * $dbu) < $spare_sample_step} { lappend samples $sample }
}
set best {}
foreach {point_step row_step} $spare_steps {
    for {set origin_y 0} {$origin_y < $row_step} {incr origin_y [expr {$row_step / 5}]} {
        for {set origin_x 0} {$origin_x < $point_step} {incr origin_x [expr {$point_step / 8}]} {
            set plan [plan_groups $origin_x $origin_y $point_step $row_step]
            set count [llength [dict get $plan groups]]
            if {[dict get $plan open]} continue
            if {![llength $best] || $count < [lindex $best 0]} { set best [list $count $origin_x $origin_y $point_step $row_step] }
        }
    }
    puts [format "spare: points %.0f um and rows %.0f um apart, fewest groups so far %s" \
              [expr {$point_step / double($dbu)}] [expr {$row_step / double($dbu)}] [lindex $best 0]]
}
if {![llength $best]} { flow_fail "no grid origin reaches every cell place" }
lassign $best count origin_x origin_y point_step row_step
set samples $fine_samples
set plan [plan_groups $origin_x $origin_y $point_step $row_step]
if {[dict get $plan open]} { flow_fail "[dict get $plan open] cell places are out of reach of every spare group" }
puts [format "spare: grid origin %.2f %.2f um from the core corner, rows %.0f um apart, points %.0f um apart" \
          [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}] [expr {$row_step / double($dbu)}] [expr {$point_step / double($dbu)}]]

# Spare plan
# A plan file lists every group with its centre and clock. The grid's
# groups must fall where the file has them, and the file's added groups
# go to the free place nearest their centre, for flip-flops of a clock
# that the grid's groups do not serve.
set plan_clocks {}
if {[info exists spare_plan_file]} {
    set listed {}
    set file [open $spare_plan_file]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 6 || ![string is integer -strict [lindex $line 0]]
            || [lindex $line 3] ni {core_clk axi_clk} || [lindex $line 4] ni {yes no} || [lindex $line 5] ni {grid added}} {
            flow_fail "cannot parse '$line' in $spare_plan_file"
        }
        lappend listed $line
    }
    close $file
    foreach entry $listed {
        lassign $entry number x y clock delay origin
        if {$origin ne "added"} continue
        set place [nearest_place [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [dict get $plan taken]]
        if {![llength $place]} { flow_fail "no free place for added group $number near $x $y" }
        lassign $place gx gy
        plan_group plan $gx $gy "added for $clock"
    }
    set faults {}
    set planned [dict get $plan groups]
    if {[llength $planned] != [llength $listed]} {
        lappend faults "the stage makes [llength $planned] groups, $spare_plan_file lists [llength $listed]"
    }
    foreach group $planned entry $listed {
        if {$group eq "" || $entry eq ""} continue
        lassign $group gx gy
        lassign $entry number x y clock delay origin
        set cx [expr {($gx + $spare_width / 2.0) / $dbu}]
        set cy [expr {($gy + $spare_height / 2.0) / $dbu}]
        if {abs($cx - $x) > 0.01 || abs($cy - $y) > 0.01} {
            lappend faults [format "group %d at %.2f %.2f, the file %.2f %.2f" $number $cx $cy $x $y]
        }
        if {$delay ne "yes"} { lappend faults "group $number has no delay cell in the file, which this stage does not build" }
        lappend plan_clocks $clock
    }
    if {[llength $faults]} {
        set report [open $flow_out/reports/spare_plan.txt w]
        puts $report [format "# %-6s %9s %9s %-9s %-6s %s" group x_um y_um clock delay origin]
        set number 0
        foreach group $planned {
            lassign $group gx gy why
            puts $report [format "%-8d %9.2f %9.2f %-9s %-6s %s" $number [expr {($gx + $spare_width / 2.0) / $dbu}] \
                              [expr {($gy + $spare_height / 2.0) / $dbu}] core_clk yes [expr {[string match added* $why] ? "added" : "grid"}]]
            incr number
        }
        close $report
        flow_fail "the groups differ from $spare_plan_file ([join [lrange $faults 0 3] {; }]); the stage's own are in $flow_out/reports/spare_plan.txt"
    }
}

# ============================================================================
# Groups
# ============================================================================

# Clocks and resets
set clock_nets [dict create \
    core_clk [[$block findBTerm core_clk] getNet] \
    axi_clk  [[$block findBTerm axi_clk] getNet]]
set reset_nets [dict create \
    core_clk [[[$block findInst u_core_reset.u_bypass] findITerm X] getNet] \
    axi_clk  [[[$block findInst u_axi_reset.u_bypass] findITerm X] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]

# The register block's flip-flops are on axi_clk, so are spares in and
# beside it.
set core_top [expr {$core_y1 / double($dbu)}]
source [file join $flow_dir floorplan_plan.tcl]
if {[info exists ::env(FLOW_PLAN_TCL)] && $::env(FLOW_PLAN_TCL) ne ""} { source $::env(FLOW_PLAN_TCL) }
set register_box [um_box [dict get $plan_regions register_block]]
set axi_reach [expr {round(40.0 * $dbu)}]

set groups {}
set number 0
foreach group [dict get $plan groups] {
    lassign $group x y why
    set prefix spare_${number}_
    set cx [expr {$x + $spare_width / 2}]
    set cy [expr {$y + $spare_height / 2}]
    lassign $register_box rx0 ry0 rx1 ry1
    set clock core_clk
    if {$cx >= $rx0 - $axi_reach && $cx <= $rx1 + $axi_reach && $cy >= $ry0 - $axi_reach && $cy <= $ry1 + $axi_reach} { set clock axi_clk }
    if {[llength $plan_clocks]} { set clock [lindex $plan_clocks $number] }

    set lefts [lrepeat $spare_rows $x]
    foreach {name cell place} $spare_cells {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $prefix$name]
        set row_y [expr {$y + $place * $row_height}]
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation [lindex $lefts $place] $row_y
        $inst setPlacementStatus FIRM
        lset lefts $place [expr {[lindex $lefts $place] + [[$inst getMaster] getWidth]}]
    }

    foreach {tie pins} $spare_ties {
        set net [odb::dbNet_create $block ${prefix}low_[string index $tie end]]
        [[$block findInst $prefix$tie] findITerm L_LO] connect $net
        foreach pin $pins {
            lassign [split $pin /] name term
            [[$block findInst $prefix$name] findITerm $term] connect $net
        }
    }

    # The flip-flop is wired as the scan swap wires every other, so the
    # stitching takes it into a chain.
    set flop [$block findInst ${prefix}flop_0]
    set q [odb::dbNet_create $block ${prefix}flop_q]
    [$flop findITerm Q] connect $q
    [$flop findITerm SCD] connect $q
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm CLK] connect [dict get $clock_nets $clock]
    [$flop findITerm RESET_B] connect [dict get $reset_nets $clock]

    lappend groups [list $number $cx $cy $clock $why]
    incr number
}

# ============================================================================
# Report
# ============================================================================

set group_area 0
foreach {name cell place} $spare_cells {
    set master [[ord::get_db] findMaster $cell]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set spare_area [expr {[llength $groups] * $group_area}]
set report [open $flow_out/reports/spare_groups.rpt w]
puts $report [format "# %-5s %9s %9s %-9s %s" group x_um y_um clock place]
foreach group $groups {
    lassign $group number cx cy clock why
    puts $report [format "%-7d %9.2f %9.2f %-9s %s" $number [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $clock $why]
}
close $report
set on_grid [llength [lsearch -all -glob [lmap group $groups { lindex $group 4 }] point*]]
puts [format "spare: %d groups (%d at grid points, %d for places out of their reach, %d points dropped), %d cells, %.1f um2" \
          [llength $groups] $on_grid [expr {[llength $groups] - $on_grid}] [dict get $plan dropped] \
          [expr {[llength $groups] * [llength $spare_cells] / 3}] $spare_area]
if {$spare_area > $spare_area_limit} { flow_fail "spare groups take [format %.0f $spare_area] um2, above $spare_area_limit" }
connect_supplies

save_stage 4_spare
