# ----------------------------------------------------------------------------
# compact_plan.tcl : region table and west pins of the compact derivative
# ----------------------------------------------------------------------------

# Sourced after floorplan_plan.tcl when FLOW_PLAN_TCL names it. The macro
# rows keep their x places and hang from the core top as before, so only
# the band below them, the regions and the west pins change.

# Macro rows
# The read channel is 90 um, not 80, because about 240 nets leave it at its
# east end, and the sample rows stand 10 um further east, for the nets that
# turn down at its west end (floorplan record).
set channel_extra 10.0
set sample_shift  10.0
set sample_x [expr {$sample_x + $sample_shift}]
set row2_y   [expr {$row2_y - $channel_extra}]
set row3_y   [expr {$row3_y - $channel_extra}]
# The 12.4 um of rows between sum SRAM B's halo and the sample rows' west
# halo would take cells into the column that carries the read channel's
# west end, so gaps under 25 um are closed.
set halo_join 25.0
set plan_macros [lmap entry $plan_macros {
    if {[lindex $entry 0] eq "sample"} {
        lset entry 3 [expr {[lindex $entry 3] + $sample_shift}]
        if {[lindex $entry 1] in {0 2}} { lset entry 4 [expr {[lindex $entry 4] - $channel_extra}] }
    }
    set entry
}]

# Rows of the west column
# The rows between sum SRAM B and the sample rows, above the band, lie
# under halos and the closed gap, and their rails would put supply via
# stacks under the two TopMetal1 straps at x 339.0 and 376.8, which take a
# third of the vertical tracks of their gcells where the read channel's
# west end turns down. They are removed.
set plan_row_cuts [list [list [expr {$sum_b_x + $sum_height - 1.0}] [expr {$row3_y - 20.0}] [expr {$sample_x + 1.0}] $core_top]]

# Logic regions
# The band under row 3's halo runs from the core bottom to y 502.7.
# name              x0      y0                          x1       y1
set plan_regions [list \
    read_channel    [list $sample_x [expr {$row2_y + $sample_height}] [expr {$sample_x + 2 * $sample_width}] $row1_y] \
    lag_array       [list 700.0  325.0                       1700.0   502.0] \
    correlator_west [list 390.0  325.0                       700.0    502.0] \
    combiner        [list 180.0  120.0                       1100.0   325.0] \
    register_block  [list 20.0   120.0                       180.0    362.0] \
    result_fifo     [list 40.0   20.0                        700.0    120.0] \
    capture         [list 700.0  20.0                        2010.0   120.0] \
    open_area       [list 1100.0 120.0                       1979.0   325.0] \
    east_corridor   [list 1979.0 120.0                       2080.0   $core_top] \
]

# West pins
# The turned sum SRAMs end 20 um above y 362.5 with their halo, so the
# 121 pins keep their order at 2.5 um pitch from y 40 to 340, and the
# clock pins fall mid-span at y 187.5 and 190.
set west_first   40.0
set west_pitch   2.5
set west_span    {40.0 340.0}
set west_clock_y 190.0

# Utilization after placement, from the areas of the specification
set plan_utilization {61.5 63.5}
