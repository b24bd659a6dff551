# ----------------------------------------------------------------------------
# make_bad_floorplan.tcl : one known fault in a copy of a placed DEF
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set sram_cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
if {[info exists ::env(FLOW_SRAMS)] && $::env(FLOW_SRAMS) ne ""} { set sram_cells $::env(FLOW_SRAMS) }
foreach cell $sram_cells {
    read_lef $platform/lef/$cell.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc pin_centre {name} {
    set box [[$::block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

switch $::env(FAULT) {
    swap_pins {
        # Two neighbours of the result stream trade places.
        set first  {m_axis_tdata[0]}
        set second {m_axis_tdata[1]}
        set at_first  [pin_centre $first]
        set at_second [pin_centre $second]
        place_pin -pin_name $first  -layer Metal2 -location $at_second -pin_size {0.2 1.2}
        place_pin -pin_name $second -layer Metal2 -location $at_first  -pin_size {0.2 1.2}
    }
    flip_macro {
        # A sample SRAM of row 1 is mirrored in place, its pins then north.
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
                set box [$inst getBBox]
                if {[$box yMax] == [[$block getCoreArea] yMax]} {
                    set x0 [$box xMin]
                    set y0 [$box yMin]
                    $inst setPlacementStatus PLACED
                    $inst setOrient MX
                    lassign [$inst getLocation] x y
                    set moved [$inst getBBox]
                    $inst setLocation [expr {$x + $x0 - [$moved xMin]}] [expr {$y + $y0 - [$moved yMin]}]
                    $inst setPlacementStatus FIRM
                    break
                }
            }
        }
    }
    cell_in_halo {
        # One flip-flop moves into the read channel's keep-out under row 1.
        # Fixed cells, such as spare flip-flops, cannot be moved.
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
            if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                set row_one 0
                foreach macro [$block getInsts] {
                    if {[[$macro getMaster] isBlock] && [[$macro getBBox] yMax] == [[$block getCoreArea] yMax]
                        && [[$macro getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
                        set row_one [[$macro getBBox] yMin]
                    }
                }
                $inst setLocation [expr {800 * $dbu}] [expr {$row_one - 5 * $dbu}]
                break
            }
        }
    }
    bypass_latch {
        # The chain that changes clock skips its lockup latch.
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1"} continue
            set input  [[$inst findITerm D] getNet]
            foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            break
        }
    }
    shrink_core {
        # The top tenth of the rows goes, which shrinks the core under the
        # same cells and SRAMs.
        set core [$block getCoreArea]
        set cut [expr {[$core yMax] - [$core dy] / 10}]
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] >= $cut} { odb::dbRow_destroy $row }
        }
    }
    default { error "unknown fault $::env(FAULT)" }
}
write_def $::env(BAD_DEF)
