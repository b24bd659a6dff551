# ----------------------------------------------------------------------------
# meco_3_load.tcl : released wiring of the change into a database
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach cell $sram_cells { read_lef $platform/lef/$cell.lef }
read_def $flow_out/meco_3_load.def
write_db $flow_out/10_detail_route.odb
