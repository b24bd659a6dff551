# ============================================================================
# read_back_views.tcl : timer and database sessions of the view read-back
# ============================================================================

# Lines for the caller start with "readback", and each tool read sits between
# a begin and an end line so that its own warnings can be counted.
proc say {args} { puts "readback [join $args { }]" }

proc read_step {name script} {
    say begin $name
    if {[catch {uplevel 1 $script} message]} {
        say error $name [string map {\n { }} $message]
        exit 1
    }
    say end $name
}

set part     $::env(READ_BACK_PART)
set views    $::env(READ_BACK_VIEWS)
set platform $::env(PLATFORM_DIR)
set srams    {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
if {[info exists ::env(CHECK_SRAMS)] && $::env(CHECK_SRAMS) ne ""} { set srams $::env(CHECK_SRAMS) }

if {$part ni {lef netlist_pg model sdc spef}} {
    say error part "unknown part $part"
    exit 1
}

# ============================================================================
# Abstract in the database
# ============================================================================

if {$part eq "lef"} {
    read_step read_lef_tech { read_lef $platform/lef/sg13g2_tech.lef }
    read_step read_lef { read_lef $views/rdp.lef }
    set master [[ord::get_db] findMaster rdp]
    if {$master eq "NULL"} { say error read_lef "no macro rdp"; exit 1 }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    say macro [$master getName] [$master getType] \
        [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]

    foreach mterm [$master getMTerms] {
        say pin [$mterm getName] [$mterm getSigType] [$mterm getIoType]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                say shape [$mterm getName] [[$box getTechLayer] getName] \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
            }
        }
    }

    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        say obstruction [expr {$layer eq "NULL" ? "none" : [$layer getName]}] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }
}

# ============================================================================
# Netlist with supplies
# ============================================================================

# The netlist is linked to the kit's abstracts alone. With Liberty loaded,
# the timer's cells have no supply ports and the link drops every supply
# connection with a warning.

if {$part eq "netlist_pg"} {
    read_step read_lef {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        foreach cell $srams { read_lef $platform/lef/$cell.lef }
    }
    read_step read_verilog { read_verilog $views/rdp_pg.v }
    read_step link_design { link_design rdp }

    set block [ord::get_db_block]
    say instances [llength [$block getInsts]]
    say nets [llength [$block getNets]]
    foreach bterm [$block getBTerms] {
        say port [$bterm getName] [$bterm getSigType] [$bterm getIoType]
    }

    # Every supply pin of a cell must reach the net of its own kind.
    set wrong 0
    foreach inst [$block getInsts] {
        set kinds {}
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            lappend kinds $kind
            set net [$iterm getNet]
            set name [expr {$net eq "NULL" ? "none" : [$net getName]}]
            if {$name ne [expr {$kind eq "POWER" ? "VDD" : "VSS"}]} {
                incr wrong
                if {$wrong <= 20} { say supply_wrong [$inst getName] [[$iterm getMTerm] getName] $name }
            }
        }
        if {"POWER" ni $kinds || "GROUND" ni $kinds} {
            incr wrong
            if {$wrong <= 20} { say supply_missing [$inst getName] [[$inst getMaster] getName] }
        }
    }
    say supplies [llength [$block getInsts]] $wrong
}

# ============================================================================
# Timing model under a top of its own
# ============================================================================

if {$part eq "model"} {
    read_step read_liberty_cells { read_liberty $::env(READ_BACK_CELL_LIBERTY) }
    read_step read_liberty { read_liberty $views/rdp_$::env(READ_BACK_CORNER).lib }
    set library [lindex [get_libs rdp_*] 0]
    say library [get_name $library] [lmap cell [get_lib_cells [get_name $library]/*] { get_name $cell }]
    read_step link_design {
        read_verilog $::env(READ_BACK_TOP)
        link_design read_back_top
    }
    foreach pin [get_pins u_rdp/*] {
        say model_pin [get_name $pin] [get_property $pin direction]
    }

    read_step constraints { source $::env(READ_BACK_CONSTRAINTS) }

    # The worst pin of each set is found with propagated clocks, which reach
    # the clock pins at zero latency, so the model's arcs count as written.
    # It is then reported again with ideal clocks, where the timer takes out
    # the model's clock tree paths.
    set_propagated_clock [all_clocks]
    set worst {}
    foreach {set direction} $::env(READ_BACK_SETS) {
        set where [expr {$direction eq "input" ? "-from" : "-to"}]
        set paths [find_timing_paths $where [get_ports $set*] -path_delay max -group_path_count 1000 \
                       -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} { say error paths "no timed path $where $set"; exit 1 }
        set end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
        lappend worst $set $direction [get_full_name [get_property [lindex $paths 0] $end]]
    }

    foreach mode {propagated ideal} {
        if {$mode eq "ideal"} { unset_propagated_clock [all_clocks] }
        foreach {set direction port} $worst {
            set where [expr {$direction eq "input" ? "-from" : "-to"}]
            say path $mode $set $direction $port
            report_checks $where [get_ports $port] -path_delay max -format full_clock_expanded -digits 4
            say path_end
        }
    }

    say latency
    report_clock_latency -include_internal_latency -digits 4
    say latency_end
}

# ============================================================================
# Constraints on the final netlist
# ============================================================================

if {$part eq "sdc"} {
    read_step read_liberty {
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        foreach cell $srams { read_liberty $platform/lib/${cell}_slow_1p08V_125C.lib }
    }
    read_step read_verilog { read_verilog $views/rdp.v }
    read_step link_design { link_design rdp }

    # The routed netlist holds its clock tree, so the port budgets take
    # their reference registers from it, as they do in sign-off.
    set ::clock_tree_built 1
    read_step read_sdc { read_sdc $::env(READ_BACK_SDC) }
    say clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
}

# ============================================================================
# Parasitics on the final netlist
# ============================================================================

if {$part eq "spef"} {
    set corner      $::env(READ_BACK_CORNER)
    set cells       [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
    set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    read_step read_liberty {
        read_liberty $platform/lib/$cells.lib
        foreach cell $srams { read_liberty $platform/lib/${cell}_$sram_corner.lib }
    }
    read_step read_verilog { read_verilog $views/rdp.v }
    read_step link_design { link_design rdp }
    say nets [llength [get_nets *]]

    read_step read_spef { read_spef $views/rdp_$corner.spef }
    foreach net $::env(READ_BACK_NETS) {
        say net $net
        report_net -digits 6 $net
        say net_end
    }
}
