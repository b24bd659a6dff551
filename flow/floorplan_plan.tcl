# ----------------------------------------------------------------------------
# floorplan_plan.tcl : region table, macro places and halos
# ----------------------------------------------------------------------------

# Needs core_top, the top of the snapped core rows in um.

# SRAM outlines
set sample_width  784.48
set sample_height 118.78
set sum_width     596.48
set sum_height    118.78

# Macro rows
# Row 1 and both sum SRAMs sit flush with the core top. The 80 um read
# channel lies between rows 1 and 2, and row 3 is 10 um below row 2.
set row1_y       [expr {$core_top - $sample_height}]
set row2_y       [expr {$row1_y - 80.0 - $sample_height}]
set row3_y       [expr {$row2_y - 10.0 - $sample_height}]
set sample_x     380.0
set sum_y        [expr {$core_top - $sum_width}]
set sum_a_x      40.0
set sum_b_x      [expr {$sum_a_x + $sum_height + 60.0}]

# Macro places
# role           pair half  x                                   y        orient pins  halo {south north west east}
set plan_macros [list \
    [list sample 1 lo $sample_x                                 $row1_y  R0     south {10 0 20 20}] \
    [list sample 1 hi [expr {$sample_x + $sample_width}]        $row1_y  R0     south {10 0 20 20}] \
    [list sample 2 lo $sample_x                                 $row2_y  MX     north {20 10 20 20}] \
    [list sample 2 hi [expr {$sample_x + $sample_width}]        $row2_y  MX     north {20 10 20 20}] \
    [list sample 0 lo $sample_x                                 $row3_y  R0     south {20 20 20 20}] \
    [list sample 0 hi [expr {$sample_x + $sample_width}]        $row3_y  R0     south {20 20 20 20}] \
    [list sum    0 -  $sum_a_x                                  $sum_y   R90    east  {20 0 20 10}] \
    [list sum    1 -  $sum_b_x                                  $sum_y   R270   west  {20 0 10 20}] \
]

# Halos closer than this to each other are joined, to leave no sliver of rows.
set halo_join 10.0

# Macro roles
# Pair and half come from the sample store's generate names
# (u_sample_store.pair[p].u_low and u_high), the ping-pong buffer from the
# sum store's (u_sum_store.buffer[m]).
proc macro_role {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_sample_store\.pair\[([0-2])\]\.u_(low|high)\.} $name -> pair half]} {
        return [list sample $pair [expr {$half eq "low" ? "lo" : "hi"}]]
    }
    if {[regexp {^u_sum_store\.buffer\[([01])\]\.} $name -> index]} {
        return [list sum $index -]
    }
    return {}
}

# Logic regions
# name              x0      y0                          x1       y1
set plan_regions [list \
    read_channel    [list 380.0  [expr {$row2_y + $sample_height}] 1948.96 $row1_y] \
    lag_array       [list 700.0  400.0                       1700.0   633.0] \
    correlator_west [list 380.0  400.0                       700.0    633.0] \
    combiner        [list 180.0  140.0                       1100.0   400.0] \
    register_block  [list 20.0   140.0                       180.0    480.0] \
    result_fifo     [list 40.0   20.0                        700.0    140.0] \
    capture         [list 700.0  20.0                        2010.0   140.0] \
    open_area       [list 1100.0 140.0                       1969.0   400.0] \
    east_corridor   [list 1969.0 140.0                       2180.0   $core_top] \
]

# West pins
# South to north, between y 40 and 460, so that the clock pins meet y 250.
set west_first 40.0
set west_pitch 3.5
set west_pins {}
foreach bit {0 1 2 3 4 5 6 7} { lappend west_pins "scan_in\[$bit\]" }
foreach bit {0 1 2 3 4 5 6 7} { lappend west_pins "scan_out\[$bit\]" }
lappend west_pins scan_en test_mode
for {set bit 0} {$bit < 32} {incr bit} { lappend west_pins "s_axil_rdata\[$bit\]" }
lappend west_pins {s_axil_rresp[0]} {s_axil_rresp[1]} s_axil_rvalid s_axil_rready
lappend west_pins {s_axil_bresp[0]} {s_axil_bresp[1]} s_axil_bvalid s_axil_bready
lappend west_pins core_rst_n core_clk axi_clk axi_rst_n
for {set bit 0} {$bit < 8} {incr bit} { lappend west_pins "s_axil_awaddr\[$bit\]" }
lappend west_pins s_axil_awvalid s_axil_awready
for {set bit 0} {$bit < 32} {incr bit} { lappend west_pins "s_axil_wdata\[$bit\]" }
for {set bit 0} {$bit < 4} {incr bit} { lappend west_pins "s_axil_wstrb\[$bit\]" }
lappend west_pins s_axil_wvalid s_axil_wready
for {set bit 0} {$bit < 8} {incr bit} { lappend west_pins "s_axil_araddr\[$bit\]" }
lappend west_pins s_axil_arvalid s_axil_arready irq

# Pin layers and shapes (um)
set south_layer Metal2
set west_layer  Metal3
set pin_width   0.20
set pin_depth   1.20

# Geometry in database units
proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc um_box {box} {
    set dbu [[ord::get_db_block] getDefUnits]
    lmap value $box { expr {round($value * $dbu)} }
}

# Side of a macro that its signal pins face, from the placed pin shapes
proc pin_side {inst} {
    lassign [box_of $inst] x0 y0 x1 y1
    set px0 $x1; set py0 $y1; set px1 $x0; set py1 $y0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set px0 [expr {min($px0, [$box xMin])}]
        set py0 [expr {min($py0, [$box yMin])}]
        set px1 [expr {max($px1, [$box xMax])}]
        set py1 [expr {max($py1, [$box yMax])}]
    }
    if {$py1 <= $py0 || $px1 <= $px0} { return unknown }
    if {$py0 == $y0 && $py1 - $py0 < ($y1 - $y0) / 4} { return south }
    if {$py1 == $y1 && $py1 - $py0 < ($y1 - $y0) / 4} { return north }
    if {$px0 == $x0 && $px1 - $px0 < ($x1 - $x0) / 4} { return west }
    if {$px1 == $x1 && $px1 - $px0 < ($x1 - $x0) / 4} { return east }
    return unknown
}

# Halo of a planned macro, clipped to the core
proc halo_box {inst halo core_box} {
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [box_of $inst] x0 y0 x1 y1
    lassign $halo south north west east
    lassign $core_box cx0 cy0 cx1 cy1
    list [expr {max($cx0, $x0 - round($west * $dbu))}] [expr {max($cy0, $y0 - round($south * $dbu))}] \
         [expr {min($cx1, $x1 + round($east * $dbu))}] [expr {min($cy1, $y1 + round($north * $dbu))}]
}
