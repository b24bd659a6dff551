# ----------------------------------------------------------------------------
# meco_2_route.tcl : routes of the new wiring alone
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach cell $sram_cells { read_lef $platform/lef/$cell.lef }
read_def $::env(MECO_ROUTE_IN)
read_slow_libs

set block [ord::get_db_block]
set round $::env(MECO_ROUND)
set stage meco_2_route_$round

# Every wire of the base is fixed, so the router leaves it in place and
# splices the branches of new loads onto it. Wiring on Metal5 stays fixed
# under the lower top layer, and the change stays below it.
set touched {}
set waiting 0
set file [open $flow_out/meco_nets.txt]
while {[gets $file line] >= 0} {
    set net [$block findNet [lindex $line 0]]
    lappend touched [lindex $line 0]
    set index 1
    foreach pin [lrange $line 2 end] {
        lassign [split $pin /] name terminal
        set iterm [[$block findInst $name] findITerm $terminal]
        if {$index == $round} {
            $iterm connect $net
        } elseif {$index > $round} {
            $iterm disconnect
            incr waiting
        }
        incr index
    }
}
close $file
puts "$stage loads left to later rounds $waiting"
set_net_routing -layers Metal2-Metal4 [get_nets $touched]

detailed_route -output_drc $flow_out/reports/$stage.drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -spread_off_track -verbose 1

write_def $::env(MECO_ROUTE_OUT)

set violations 0
set file [open $flow_out/reports/$stage.drc.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $file
puts "$stage router violations $violations"
if {$violations > 0} { flow_fail "$violations router violations left, see reports/$stage.drc.rpt" }

set faults [check_wiring -verbose]
puts "$stage wiring faults $faults"
if {$faults > 0} { flow_fail "$faults wiring faults after the route" }

set antennas [check_antennas -report_file $flow_out/reports/$stage.antenna.rpt]
puts "$stage antenna violations $antennas"
if {$antennas > 0} { flow_fail "$antennas antenna violations after the route" }

