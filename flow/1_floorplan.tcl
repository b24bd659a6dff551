# ----------------------------------------------------------------------------
# 1_floorplan.tcl : outline, rows, tracks, macros, halos and pins
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

# Outline
# 700,784 um2 of SRAM and about 520,000 um2 of cells at 52% utilization need
# 2.35 mm2 of core, which at about 2:1 is 2,160 x 1,080 um. A 20 um margin on
# every side gives the die. These hold until RTL freeze fixes the outline.
set die_width   2200.0
set die_height  1120.0
set core_margin   20.0

# A derivative gives its own die as FLOW_DIE_SIZE (width and height in um).
if {[info exists ::env(FLOW_DIE_SIZE)] && $::env(FLOW_DIE_SIZE) ne ""} {
    lassign $::env(FLOW_DIE_SIZE) die_width die_height
}

# Design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_slow_libs
read_verilog $::env(FLOW_NETLIST)
link_design rdp
read_constraints $::env(FLOW_SDC) 1_floorplan

# Rows
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
puts "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]\
      [expr {[$core xMax] / double($dbu)}] $core_top"

# Tracks
# Cell pins sit on a 0.48 x 0.42 um grid from the row origins, which the
# snapped core keeps on multiples of both pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

source $flow_dir/floorplan_plan.tcl
if {[info exists ::env(FLOW_PLAN_TCL)] && $::env(FLOW_PLAN_TCL) ne ""} { source $::env(FLOW_PLAN_TCL) }

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != [llength $plan_macros]} {
    flow_fail "netlist holds [llength $macros] macros, the plan [llength $plan_macros]"
}

# Each macro goes to its planned corner on the manufacturing grid.
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst $macros {
    set role [macro_role $inst]
    set entry {}
    foreach candidate $plan_macros {
        if {[lrange $candidate 0 2] eq $role} { set entry $candidate }
    }
    if {$entry eq "" || [dict exists $placed $role]} {
        flow_fail "no single place in the plan for macro [$inst getName] (role '$role')"
    }
    lassign $entry kind pair half x y orient pin_side
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu / $grid) * $grid}] [expr {round($y * $dbu / $grid) * $grid}]
    $inst setPlacementStatus FIRM
    dict set placed $role $inst
    puts [format "macro %-40s %-10s %8.3f %8.3f %-5s pins %s" [$inst getName] $role $x $y $orient $pin_side]
}

# Macro checks
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
dict for {role inst} $placed {
    lassign [box_of $inst] x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} { flow_fail "macro $role lies outside the core" }
    if {$x0 % $grid || $y0 % $grid} { flow_fail "macro $role is off the manufacturing grid" }
    dict for {other other_inst} $placed {
        if {$other ne $role && [boxes_overlap [box_of $inst] [box_of $other_inst]]} {
            flow_fail "macros $role and $other overlap"
        }
    }
    foreach {region box} $plan_regions {
        if {[boxes_overlap [box_of $inst] [um_box $box]]} { flow_fail "macro $role overlaps region $region" }
    }
}

# Regions
foreach {region box} $plan_regions {
    foreach {other other_box} $plan_regions {
        if {$other ne $region && [boxes_overlap [um_box $box] [um_box $other_box]]} {
            flow_fail "regions $region and $other overlap"
        }
    }
}

# Pin sides
foreach entry $plan_macros {
    set inst [dict get $placed [lrange $entry 0 2]]
    set side [pin_side $inst]
    if {$side ne [lindex $entry 6]} { flow_fail "macro [lrange $entry 0 2] has its pins $side, the plan [lindex $entry 6]" }
}

# Rows under macros
cut_rows

# A derivative's plan can name boxes whose rows go too, where no cell may
# stand, so that no rail or supply via is drawn there.
if {[info exists plan_row_cuts]} {
    foreach box $plan_row_cuts {
        lassign [um_box $box] bx0 by0 bx1 by1
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] >= $bx0 && [$row_box xMax] <= $bx1 && [$row_box yMin] >= $by0 && [$row_box yMax] <= $by1} {
                odb::dbRow_destroy $row
            }
        }
    }
}

# Halos
set halos {}
foreach entry $plan_macros {
    lappend halos [halo_box [dict get $placed [lrange $entry 0 2]] [lindex $entry 7] $core_box]
}

# Gaps between halos too narrow for placement are closed.
set join [expr {round($halo_join * $dbu)}]
set fillers {}
foreach a $halos {
    foreach b $halos {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        set gap_x [expr {$bx0 - $ax1}]
        set gap_y [expr {$by0 - $ay1}]
        if {$gap_x > 0 && $gap_x < $join && $ay0 < $by1 && $by0 < $ay1} {
            lappend fillers [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        }
        if {$gap_y > 0 && $gap_y < $join && $ax0 < $bx1 && $bx0 < $ax1} {
            lappend fillers [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        }
    }
}
foreach box [concat $halos $fillers] {
    create_blockage -region [lmap value $box { expr {$value / double($dbu)} }]
}
puts "[llength $halos] halos, [llength $fillers] joined gaps"

# South pins
proc snap_to_track {value pitch} { expr {round($value / $pitch) * $pitch} }

set south_file $::env(FLOW_SOUTH_PINS)
set south_pins {}
set file [open $south_file]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend south_pins [lindex $line 0] [lindex $line 1]
}
close $file

set placed_pins {}
foreach {pin x} $south_pins {
    if {[$block findBTerm $pin] eq "NULL"} { flow_fail "order file names $pin, which the netlist lacks" }
    set x [snap_to_track $x 0.48]
    place_pin -pin_name $pin -layer $south_layer -location [list $x [expr {$pin_depth / 2}]] \
        -pin_size [list $pin_width $pin_depth]
    dict set placed_pins $pin south
}

# West pins
set y $west_first
foreach pin $west_pins {
    if {[$block findBTerm $pin] eq "NULL"} { flow_fail "west pin $pin is not in the netlist" }
    place_pin -pin_name $pin -layer $west_layer -location [list [expr {$pin_depth / 2}] [snap_to_track $y 0.42]] \
        -pin_size [list $pin_depth $pin_width]
    dict set placed_pins $pin west
    set y [expr {$y + $west_pitch}]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed_pins [$bterm getName]]} { flow_fail "port [$bterm getName] has no place" }
}
puts "[dict size $placed_pins] pins placed"

save_stage 1_floorplan
