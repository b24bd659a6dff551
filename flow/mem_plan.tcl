# ----------------------------------------------------------------------------
# mem_plan.tcl : macro places, regions and west pins of the memory derivative
# ----------------------------------------------------------------------------

# Sourced after floorplan_plan.tcl when FLOW_PLAN_TCL names it. Two sample
# rows instead of three hang from the core top at release 1.6's x places:
# pair 1's 64x64 macros flush with the top, pins south into the read
# channel, and pair 0's 512x64 macros below it, pins south onto the lag
# array. The sum SRAMs stay turned in the north-west.

# SRAM outlines
set pair1_height  64.36
set pair0_height  191.34

# Macro rows
# 451 nets leave release 1.6's 90 um channel, of which pair 0's landing
# data (101) and the select's output (148) leave the derivative's, and
# pair 1's landing data (128) join it: about 323 nets, 72% of 451, so the
# channel is 65 um (floorplan record).
set channel   65.0
set sample_x  390.0
set row1_y    [expr {$core_top - $pair1_height}]
set row2_y    [expr {$row1_y - $channel - $pair0_height}]
set sum_y     [expr {$core_top - $sum_width}]
set sum_a_x   40.0
set sum_b_x   [expr {$sum_a_x + $sum_height + 60.0}]

# role           pair half  x                                   y        orient pins  halo {south north west east}
set plan_macros [list \
    [list sample 1 lo $sample_x                                 $row1_y  R0     south {10 0 20 20}] \
    [list sample 1 hi [expr {$sample_x + $sample_width}]        $row1_y  R0     south {10 0 20 20}] \
    [list sample 0 lo $sample_x                                 $row2_y  R0     south {20 10 20 20}] \
    [list sample 0 hi [expr {$sample_x + $sample_width}]        $row2_y  R0     south {20 10 20 20}] \
    [list sum    0 -  $sum_a_x                                  $sum_y   R90    east  {20 0 20 10}] \
    [list sum    1 -  $sum_b_x                                  $sum_y   R270   west  {20 0 10 20}] \
]

# Gaps under 25 um between halos are closed, as in release 1.6.
set halo_join 25.0

# Macro roles
# The sample macros stand one level deeper, in each pair's macros block.
proc macro_role {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_sample_store\.pair\[([01])\]\.macros\.u_(low|high)\.} $name -> pair half]} {
        return [list sample $pair [expr {$half eq "low" ? "lo" : "hi"}]]
    }
    if {[regexp {^u_sum_store\.buffer\[([01])\]\.} $name -> index]} {
        return [list sum $index -]
    }
    return {}
}

# Rows of the west column
# As in release 1.6, the rows between sum SRAM B and the sample rows above
# the band go, so that no rail or supply via stands where the read
# channel's west end turns down.
set plan_row_cuts [list [list [expr {$sum_b_x + $sum_height - 1.0}] [expr {$row2_y - 20.0}] [expr {$sample_x + 1.0}] $core_top]]

# Logic regions
# The band under row 2's halo runs from the core bottom to row 2's halo.
set band_top [expr {$row2_y - 20.0}]
# name              x0      y0                          x1       y1
set plan_regions [list \
    read_channel    [list $sample_x [expr {$row2_y + $pair0_height}] [expr {$sample_x + 2 * $sample_width}] $row1_y] \
    lag_array       [list 700.0  340.0                       1700.0   $band_top] \
    correlator_west [list 390.0  340.0                       700.0    $band_top] \
    combiner        [list 340.0  120.0                       1100.0   340.0] \
    register_block  [list 20.0   20.0                        180.0    238.0] \
    result_fifo     [list 180.0  20.0                        700.0    120.0] \
    capture         [list 700.0  20.0                        2010.0   120.0] \
    open_area       [list 1100.0 120.0                       1979.0   340.0] \
    east_corridor   [list 1979.0 120.0                       2080.0   $core_top] \
]

# West pins
# The turned sum SRAMs end 20 um above y 238.9 with their halo, so the 121
# pins keep their order at 1.68 um pitch (four Metal3 tracks) from y 30 to
# 231.6, and the clock pins fall mid-span at y 129.12 and 130.8.
set west_first   30.0
set west_pitch   1.68
set west_span    {30.0 231.6}
set west_clock_y 130.8

# Utilization after placement, from the measured areas (floorplan record)
set plan_utilization {60.7 62.7}
