# ----------------------------------------------------------------------------
# common.tcl : libraries and procedures shared by the stages
# ----------------------------------------------------------------------------

set flow_dir  [file dirname [info script]]
set flow_out  $::env(FLOW_OUT)
set platform  $::env(PLATFORM_DIR)
file mkdir $flow_out/logs $flow_out/reports

set_thread_count $::env(FLOW_THREADS)

# Views
# The SRAM Liberty comes from the mended copies of flow/libraries.mk.
set tech_lef   $platform/lef/sg13g2_tech.lef
set cell_lef   $platform/lef/sg13g2_stdcell.lef
set sram_cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
# A derivative with other macros names them all in FLOW_SRAMS.
if {[info exists ::env(FLOW_SRAMS)] && $::env(FLOW_SRAMS) ne ""} { set sram_cells $::env(FLOW_SRAMS) }
set slow_libs  [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs  [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_lefs  {}
foreach cell $sram_cells {
    lappend sram_lefs $platform/lef/$cell.lef
    lappend slow_libs $::env(LIBERTY_DIR)/${cell}_slow_1p08V_125C.lib
    lappend fast_libs $::env(LIBERTY_DIR)/${cell}_fast_1p32V_m55C.lib
}

proc flow_fail {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

proc read_slow_libs {} {
    foreach lib $::slow_libs { read_liberty $lib }
}

proc read_corner_libs {} {
    define_corners slow fast
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
}

# Placement reads the slow corner alone, the clock tree both corners, and
# the stages behind it every library for the scenes of read_scenes.
proc load_stage {name {corners slow}} {
    read_db $::flow_out/$name.odb
    switch $corners {
        both    { read_corner_libs }
        scenes  { foreach lib [concat $::slow_libs $::fast_libs] { read_liberty $lib } }
        default { read_slow_libs }
    }
}

# Scenes
# Behind the tree every stage times both modes at both corners. The
# functional SDC holds scan_en and test_mode constant, which leaves the
# scan enable tree and the test resets unrepaired in that mode alone.
set flow_modes  {func shift}
set flow_scenes {func_slow func_fast shift_slow shift_fast}

proc read_scenes {stage} {
    set ::clock_tree_built 1
    read_constraints $::env(FLOW_SDC)       $stage      func
    read_constraints $::env(FLOW_SHIFT_SDC) $stage.shift shift
    foreach mode $::flow_modes {
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    set_mode func
}

proc save_stage {name} {
    write_db      $::flow_out/$name.odb
    write_def     $::flow_out/$name.def
    write_verilog $::flow_out/$name.v
}

# Reads an SDC and fails on any name that matches nothing, since the timer
# only warns and the constraint is then silently lost.
proc read_constraints {sdc stage {mode ""}} {
    set log $::flow_out/logs/$stage.sdc.log
    log_begin $log
    if {$mode eq ""} { read_sdc $sdc } else { read_sdc -mode $mode $sdc }
    log_end
    set lost {}
    set file [open $log]
    foreach line [split [read $file] \n] {
        if {[regexp {not found|matches nothing|does nothing} $line]} { lappend lost $line }
    }
    close $file
    if {[llength $lost]} {
        puts [join $lost \n]
        flow_fail "[llength $lost] constraints in $sdc match nothing"
    }
}

# Wire estimates
# Per-micron values of the kit's fit for OpenROAD (libs.tech/librelane/config.tcl).
proc set_wire_estimates {} {
    set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
    set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
    set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
    set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock  -layers {Metal4 Metal5}
}

# Fails unless every endpoint is constrained. The timer lists endpoints
# that only a set_max_delay bounds (the reset pins into their synchronizers)
# as unconstrained, so an endpoint with a timed path counts as constrained.
proc check_constrained {stage} {
    set report $::flow_out/reports/$stage.check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock > $report
    set file [open $report]
    set lines [split [string trim [read $file]] \n]
    close $file
    set open_ends {}
    foreach line $lines {
        if {[regexp {^Warning} $line] || [string trim $line] eq ""} continue
        set name [string trim $line]
        set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\*} $name]]
        if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]] >= 1} continue
        lappend open_ends $name
    }
    if {[llength $open_ends]} {
        puts [join $lines \n]
        flow_fail "[llength $open_ends] unconstrained endpoints or unclocked registers, see $report"
    }
}

# Supply pins of cells and SRAMs
# The SRAM array supply VDDARRAY! shares VDD, as in the SRAM datasheet.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Hold repair
# The SRAM inputs keep more hold in hand than other endpoints, because
# their hold of up to 1.04 ns moves most with the wires to them. During the
# repair alone their clock pins carry the difference as hold uncertainty,
# on top of the SDC's 0.05 ns. Paths between the two clocks can keep more
# in the same way, on top of the 0.25 ns that both SDCs give them.
set crossing_hold_uncertainty 0.250

proc repair_hold {margin sram_margin {crossing_margin 0.0}} {
    set sram_clock_pins [get_pins -hierarchical */A_CLK]
    set crossing [expr {$::crossing_hold_uncertainty + $crossing_margin - $margin}]
    foreach mode $::flow_modes {
        set_mode $mode
        set_clock_uncertainty -hold [expr {0.05 + $sram_margin - $margin}] $sram_clock_pins
        if {$crossing_margin > 0} {
            set_clock_uncertainty -from core_clk -to axi_clk -hold $crossing
            set_clock_uncertainty -from axi_clk -to core_clk -hold $crossing
        }
    }
    repair_timing -hold -hold_margin $margin
    foreach mode $::flow_modes {
        set_mode $mode
        unset_clock_uncertainty -hold $sram_clock_pins
        if {$crossing_margin > 0} {
            set_clock_uncertainty -from core_clk -to axi_clk -hold $::crossing_hold_uncertainty
            set_clock_uncertainty -from axi_clk -to core_clk -hold $::crossing_hold_uncertainty
        }
    }
    set_mode func
}

# Setup and hold slack by clock, and by scene where the session has them
proc report_clock_slacks {stage {scenes {}}} {
    set report [open $::flow_out/reports/$stage.slack.rpt w]
    if {[llength $scenes]} {
        puts $report [format "%-10s %-10s %10s %10s %10s %10s" scene clock wns_ns tns_ns failing hold_ns]
    } else {
        puts $report [format "%-10s %10s %10s %10s %10s" clock wns_ns tns_ns failing hold_ns]
    }
    foreach scene [expr {[llength $scenes] ? $scenes : [list {}]}] {
        set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
        foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
            set worst [find_timing_paths {*}$where -path_delay max -path_group $clock -group_path_count 1]
            set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
            set tns 0.0
            set failing 0
            foreach path [find_timing_paths {*}$where -path_delay max -path_group $clock -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 0] {
                set tns [expr {$tns + [get_property $path slack]}]
                incr failing
            }
            set early [find_timing_paths {*}$where -path_delay min -path_group $clock -group_path_count 1]
            set hold [expr {[llength $early] ? [get_property [lindex $early 0] slack] : 0.0}]
            set line [format "%-10s %10.3f %10.3f %10d %10.3f" $clock $wns $tns $failing $hold]
            if {$scene ne ""} { set line [format "%-10s %s" $scene $line] }
            puts $report $line
            puts "$stage slack $line"
        }
    }
    close $report
}
