# ----------------------------------------------------------------------------
# 2_power.tcl : power grid with SRAM connections
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

# Supply nets
connect_supplies
set_voltage_domain -power VDD -ground VSS

# Core grid
# TopMetal1 straps are the block's supply pins. A VDD strap every 75.6 um
# at x 150 + k * 75.6 falls inside the 38.8 um periphery band of both sum
# SRAMs (x 120 to 158.8 and 218.8 to 257.6), where their VDD! pins run.
set strap_pitch  75.6
set strap_width   2.2
set vdd_strap_x 150.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [expr {fmod($vdd_strap_x - $core_x0, $strap_pitch)}]

define_pdn_grid -name core -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 core straps
# The straps run over rails of their own net, a VDD strap every 20 rows
# and a VSS strap 9 rows above it, so that each Metal1 to TopMetal1 stack
# under a strap lands on it and no stack meets a strap of the other net.
# The first row's lower rail is VSS, so VDD rails lie an odd number of
# rows above the core's edge. The straps form a grid of their own on the
# same TopMetal1 straps, because the grid builder takes horizontal straps
# over horizontal rails as unconnected channels and stops.
set row_height 3.78
set m5_pitch   [expr {20 * $row_height}]
set m5_width   2.0
set m5_offset  $row_height
# A derivative may start the straps an odd number of rows up instead of
# one, where a strap would otherwise meet the core's top edge or the end
# of a macro grid's TopMetal1 straps, whose via stacks then overlap.
if {[info exists ::env(FLOW_M5_OFFSET_ROWS)] && $::env(FLOW_M5_OFFSET_ROWS) ne ""} {
    if {$::env(FLOW_M5_OFFSET_ROWS) % 2 != 1} { flow_fail "FLOW_M5_OFFSET_ROWS must be odd, for straps over VDD rails" }
    set m5_offset [expr {$::env(FLOW_M5_OFFSET_ROWS) * $row_height}]
}
set m5_spacing [expr {9 * $row_height - $m5_width}]

define_pdn_grid -name core_metal5 -starts_with POWER
add_pdn_stripe -grid core_metal5 -layer Metal5 -width $m5_width -pitch $m5_pitch \
    -offset $m5_offset -spacing $m5_spacing -starts_with POWER
add_pdn_stripe -grid core_metal5 -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}] -starts_with POWER
add_pdn_connect -grid core_metal5 -layers {Metal5 TopMetal1}

# Sample SRAMs
# Metal5 straps 10 um apart cross the upright Metal4 pins. VDD straps fall
# on both the periphery VDD! band and the VDDARRAY! band in R0 and MX.
# The kit's 64x64, 256x64 and 512x64 macros share the pin pattern: the
# VDD! band runs from the pin edge to 38.8 um and VDDARRAY! from 45.5 um
# to the far edge, so the same straps serve every sample macro type.
set sample_cells [lsearch -all -inline -not -exact $sram_cells RM_IHPSG13_1P_256x48_c2_bm_bist]
define_pdn_grid -name sample_sram -macro -cells $sample_cells -starts_with POWER
add_pdn_stripe -grid sample_sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 9.0 -spacing 8.0
add_pdn_connect -grid sample_sram -layers {Metal4 Metal5}
add_pdn_connect -grid sample_sram -layers {Metal5 TopMetal1}

# Sum SRAMs
# Turned, their Metal4 pins run across the core's TopMetal1 straps, which
# reach them through via stacks.
define_pdn_grid -name sum_sram -macro -cells {RM_IHPSG13_1P_256x48_c2_bm_bist}
add_pdn_connect -grid sum_sram -layers {Metal4 TopMetal1}

pdngen -failed_via_report $flow_out/reports/2_power.failed_vias.rpt

# Checks
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $flow_out/reports/2_power.$net.rpt} result]} {
        write_def $flow_out/2_power.failed.def
        flow_fail "power grid check failed on $net: $result"
    }
}

# SRAM supply pins
# The grid check sees only pins that are on its net, so a pin that
# global_connect missed would pass it unseen.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            flow_fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}

save_stage 2_power
