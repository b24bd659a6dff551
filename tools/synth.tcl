# ============================================================================
# synth.tcl : gatesyn synthesis of rdp at the slow corner
# ============================================================================

lassign $argv file_list sdc_file out_dir threads lags estimate
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The views are those of flow/libraries.mk, which every step reads. The
# cells come first because the first library sets the units.
foreach lib $::env(SYNTH_LIBERTY) {
    read_liberty $lib
}

read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}

# Scan flops are swapped in after the floorplan and need their scan pins free.
# Delay cells are kept for hold repair, and clock gates only where the RTL
# places them.
set_dont_use {
    sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sighold sg13g2_antennanp
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count $threads

# Registers keep their names and stored polarity, and constant or equal ones
# are not merged, so that sign-off can pair every register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] \n] {
    regsub {//.*} $line {} line
    set line [string trim $line]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $list_channel

set parameters {}
if {$lags ne ""} {
    lappend parameters -parameter LAGS=$lags
}
read_rtl -top rdp {*}$parameters {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

# An enable that synthesis proves constant would otherwise remove its gate.
set clock_gates [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# A grade whose paths come near its period builds with the SDC's derate in
# the layout estimate and aims short of the period, because the scan
# multiplexers that the flow swaps in after the floorplan are not yet there.
if {$estimate ne ""} {
    set_layout_estimate -figures $estimate
}

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist $out_dir/rdp.v
write_register_record $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                > $out_dir/results.txt
report_cell_usage             > $out_dir/cells.txt
report_checks -path_count 20  > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types -violators > $out_dir/checks.txt
report_self_check             > $out_dir/self_check.txt

# Counts with and without buffers
set cells        0
set area         0.0
set buffers      0
set buffer_area  0.0
set ties         0
set macro_count  0
set macro_area   0.0
set registers    0
foreach cell [get_cells *] {
    set master    [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
        set buffer_area [expr {$buffer_area + $cell_area}]
    }
    if {[string match sg13g2_df* $master]} {
        incr registers
    }
    if {[string match sg13g2_tie* $master]} {
        incr ties
    }
}

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-22s %s"   lags             [expr {$lags eq "" ? "default" : $lags}]]
puts $summary [format "%-22s %d"   cells            $cells]
puts $summary [format "%-22s %d"   cells_no_buffers [expr {$cells - $buffers}]]
puts $summary [format "%-22s %d"   buffers          $buffers]
puts $summary [format "%-22s %d"   ties             $ties]
puts $summary [format "%-22s %d"   registers        $registers]
puts $summary [format "%-22s %.1f" area_um2         $area]
puts $summary [format "%-22s %.1f" area_no_buffers  [expr {$area - $buffer_area}]]
puts $summary [format "%-22s %d"   macros           $macro_count]
puts $summary [format "%-22s %.1f" macro_area_um2   $macro_area]
puts $summary [format "%-22s %.3f" timing_wns_ns    [expr {min(0.0, [worst_slack -max])}]]
puts $summary [format "%-22s %.3f" timing_tns_ns    [total_negative_slack -max]]
close $summary
