# ----------------------------------------------------------------------------
# mem_spare.tcl : spare groups of the memory derivative
# ----------------------------------------------------------------------------

# Sourced by the spare step when FLOW_SPARE_SETTINGS names it.

# Cells of a group
# The delay cell lets a metal-only change mend hold. Three rows of at most
# 16.8 um, 177.8 um2 a group.
# name   cell                  row
set spare_cells {
    flop_0  sg13g2_sdfrbpq_1     0
    mux_0   sg13g2_mux2_1        1
    buf_0   sg13g2_buf_4         1
    aoi_0   sg13g2_a21oi_1       1
    oai_0   sg13g2_o21ai_1       1
    nand_0  sg13g2_nand2_1       1
    nor_0   sg13g2_nor2_1        2
    inv_0   sg13g2_inv_1         2
    inv_1   sg13g2_inv_1         2
    dly_0   sg13g2_dlygate4sd3_1 2
    tie_0   sg13g2_tielo         2
    tie_1   sg13g2_tielo         2
    tie_2   sg13g2_tielo         2
}

set spare_ties {
    tie_0 {flop_0/D inv_0/A inv_1/A buf_0/A nand_0/A nand_0/B}
    tie_1 {nor_0/A nor_0/B mux_0/A0 mux_0/A1 mux_0/S aoi_0/A1}
    tie_2 {aoi_0/A2 aoi_0/B1 oai_0/A1 oai_0/A2 oai_0/B1 dly_0/A}
}

set spare_area_limit 6500.0

# Every group with its clock, as the specification lists them
set spare_plan_file $::env(FLOW_SPARE_PLAN)

# Grid steps
# Reach is measured to the spare flip-flop, which sits 3.78 um below its
# group's centre, so places are held 6 um inside the reach, not 2. Each
# step pair keeps a staggered grid's farthest place within 194 um. Of the
# pairs 360 x 200, 420 x 170, 400 x 180, 340 x 210 and 300 x 230 um, the
# first needed 32 grid places on this floorplan and the second,
# release 1.6's, 28, which none of the others bettered (floorplan
# record); it alone is searched.
set spare_margin [expr {round(6.0 * $dbu)}]
set spare_steps {}
foreach {point_step row_step} {420 170} {
    lappend spare_steps [expr {round($point_step * $dbu)}] [expr {round($row_step * $dbu)}]
}
