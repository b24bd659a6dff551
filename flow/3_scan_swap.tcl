# ----------------------------------------------------------------------------
# 3_scan_swap.tcl : scan flip-flops in place of plain ones
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
load_stage 2_power

set block [ord::get_db_block]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} { flow_fail "the netlist has no scan_en port" }
set scan_en [$scan_en_port getNet]

# Twins
# Every plain flip-flop of the library has a scan twin of the same drive
# with the scan data on SCD and the scan enable on SCE.
proc scan_twin {master} {
    if {[regexp {^sg13g2_df(rbp|rbpq)_([0-9]+)$} [$master getName] -> kind drive]} {
        return [[ord::get_db] findMaster sg13g2_sdf${kind}_$drive]
    }
    return NULL
}

# Swap
# Until the chains are stitched, each flop's scan data is its own output,
# a register path that always meets. A new instance joins no group by
# itself, so a flop in a fence is put back into its group.
set swapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^sg13g2_dl[hl]} $name]} { flow_fail "latch [$inst getName] ($name) has no scan twin" }
    if {![string match sg13g2_df* $name]} continue
    set twin [scan_twin $master]
    if {$twin eq "NULL"} { flow_fail "flip-flop [$inst getName] ($name) has no scan twin" }

    set inst_name [$inst getName]
    set group     [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $inst_name]
    if {$group ne "NULL"} { $group addInst $inst }
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block ${inst_name}_q] }
    [$inst findITerm SCD] connect [$q getNet]
    [$inst findITerm SCE] connect $scan_en
    dict incr swapped "$name -> [$twin getName]"
}
connect_supplies

# Clock gates
# The RTL gives each gate its test enable. Synthesis may buffer scan_en
# where it also feeds other logic, so the net is followed up through
# buffers to the port.
proc scan_enable_source {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[$net getName] eq [$::scan_en getName]} { return $net }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set sce [[$inst findITerm SCE] getNet]
    if {$sce eq "NULL" || [[scan_enable_source $sce] getName] ne [$scan_en getName]} {
        flow_fail "clock gate [$inst getName] has SCE on [expr {$sce eq "NULL" ? "nothing" : [$sce getName]}], not scan_en"
    }
}

# Report
set report [open $flow_out/reports/3_scan_swap.rpt w]
set total 0
dict for {swap count} $swapped {
    puts $report [format "%-40s %6d" $swap $count]
    incr total $count
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts $report [format "%-40s %6d" "swapped" $total]
puts $report [format "%-40s %6d" "scan flip-flops" $scan_flops]
close $report
puts "swapped $total flip-flops, $scan_flops scan flip-flops in all"

save_stage 3_scan_swap
