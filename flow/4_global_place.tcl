# ----------------------------------------------------------------------------
# 4_global_place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan_swap

read_constraints $::env(FLOW_SDC) 4_global_place
check_constrained 4_global_place
set_wire_estimates
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

# Landing registers
# Every SRAM read lands in a register beside the macro's pins, and the read
# path leaves about 1.3 ns for the wire and the register. Each A_DOUT pin's
# register is therefore placed at the pin, just outside the halo, and fixed
# before global placement, which otherwise moves them by the pull of the
# rest of the block. Registers at a horizontal edge take two rows in turn,
# because the pins are closer than a scan flip-flop is wide.
set block [ord::get_db_block]
set row   [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] row_x0 row_y0

proc in_blockage {block x0 y0 x1 y1} {
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} { return 1 }
    }
    return 0
}

set pinned 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![regexp {^A_DOUT\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} continue
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] ne $macro} { lappend loads [$load getInst] }
        }
        if {[llength $loads] == 0} continue
        if {[llength $loads] != 1 || ![[[lindex $loads 0] getMaster] isSequential]} {
            flow_fail "[$macro getName]/[[$iterm getMTerm] getName] does not land in one register"
        }
        set register [lindex $loads 0]
        set width [[$register getMaster] getWidth]
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

        # Side of the pin, and the first free place outward from it
        if {[$pin yMin] == [$macro_box yMin] || [$pin yMax] == [$macro_box yMax]} {
            set step [expr {[$pin yMin] == [$macro_box yMin] ? -$row_height : $row_height}]
            set x [expr {$row_x0 + round(($pin_x - $width / 2 - $row_x0) / double($site_width)) * $site_width}]
            set y [expr {$step < 0 ? [$macro_box yMin] - $row_height : [$macro_box yMax]}]
            set y [expr {$row_y0 + ($step < 0 ? floor(($y - $row_y0) / double($row_height)) : ceil(($y - $row_y0) / double($row_height))) * $row_height}]
            while {[in_blockage $block $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} { set y [expr {$y + $step}] }
            set y [expr {$y + ($bit % 2) * $step}]
        } else {
            set step [expr {[$pin xMin] == [$macro_box xMin] ? -$site_width : $site_width}]
            set y [expr {$row_y0 + round(($pin_y - $row_height / 2 - $row_y0) / double($row_height)) * $row_height}]
            set x [expr {$step < 0 ? [$macro_box xMin] - $width : [$macro_box xMax]}]
            set x [expr {$row_x0 + ($step < 0 ? floor(($x - $row_x0) / double($site_width)) : ceil(($x - $row_x0) / double($site_width))) * $site_width}]
            while {[in_blockage $block $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} { set x [expr {$x + $step}] }
        }
        set orient [expr {(round(($y - $row_y0) / double($row_height)) % 2) ? "MX" : "R0"}]
        $register setOrient $orient
        $register setLocation [expr {int($x)}] [expr {int($y)}]
        $register setPlacementStatus FIRM
        incr pinned
    }
}
puts "landing registers placed at their SRAM pins: $pinned"
if {$pinned == 0} { flow_fail "no SRAM read lands in a register" }

# Spare cells
# With FLOW_SPARE_TCL set, the spare groups are placed and fixed here, once
# the landing registers hold their rows.
if {[info exists ::env(FLOW_SPARE_TCL)] && $::env(FLOW_SPARE_TCL) ne ""} { source $::env(FLOW_SPARE_TCL) }

# Placement
# A target density of 0.6 leaves room in every bin for the clock tree, the
# SRAM hold cells and the repair buffers that later stages add. A
# derivative in a smaller outline gives its own as FLOW_PLACE_DENSITY.
set place_density 0.60
if {[info exists ::env(FLOW_PLACE_DENSITY)] && $::env(FLOW_PLACE_DENSITY) ne ""} { set place_density $::env(FLOW_PLACE_DENSITY) }
global_placement -timing_driven -density $place_density

# Electrical repair
# Long nets of the final spread carry no buffers yet, and without this the
# timing read here is that of a few unbuffered wires.
estimate_parasitics -placement
repair_design
connect_supplies

# Timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $flow_out/reports/4_global_place.paths.rpt
report_clock_slacks 4_global_place
report_design_area

save_stage 4_global_place

# Congestion
# Global routing only measures the congestion here. The database is saved
# before it and holds no routes.
global_route -allow_congestion -verbose -congestion_report_file $flow_out/reports/4_global_place.congestion.rpt
