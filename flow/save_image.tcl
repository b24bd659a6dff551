# ----------------------------------------------------------------------------
# save_image.tcl : layout picture from a stage's DEF
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set sram_cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
if {[info exists ::env(FLOW_SRAMS)] && $::env(FLOW_SRAMS) ne ""} { set sram_cells $::env(FLOW_SRAMS) }
foreach cell $sram_cells {
    read_lef $platform/lef/$cell.lef
}
read_def $::env(FLOW_DEF)

# Cells, halos and, for the grid stage, the straps
set grid [expr {$::env(FLOW_IMAGE_GRID) ? "true" : "false"}]
set routes [expr {[info exists ::env(FLOW_IMAGE_ROUTES)] && $::env(FLOW_IMAGE_ROUTES) ? "true" : "false"}]
set options {}
foreach {control value} [list \
    Layers/*            $routes \
    Layers/Metal5       [expr {$grid || $routes}] \
    Layers/TopMetal1    $grid \
    Nets/Signal         $routes \
    Nets/Clock          $routes \
    Nets/Power          false \
    Nets/Ground         false \
    Blockages/Placement true] { lappend options -display_option [list $control $value] }
set width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1600}]
save_image -area [list 0 0 [expr {[[[ord::get_db_block] getDieArea] xMax] / 1000.0}] [expr {[[[ord::get_db_block] getDieArea] yMax] / 1000.0}]] -width $width {*}$options $::env(FLOW_IMAGE)
