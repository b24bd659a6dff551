# ----------------------------------------------------------------------------
# eco_3_route.tcl : incremental detailed routes of the ECO
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
load_stage eco_2_repair scenes
read_scenes eco_3_route
set_wire_estimates
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
read_guides $flow_out/eco_2_repair.guide

set block [ord::get_db_block]

# Wires of every net whose pins changed are taken off, so that the router
# routes them again. The others keep their released wires.
set rerouted 0
foreach net [touched_nets $flow_out/eco_released_pins.txt] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco_3_route wires taken off $rerouted"

# Fillers
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

# Routes
detailed_route -output_drc $flow_out/reports/eco_3_route.drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

set violations 0
set file [open $flow_out/reports/eco_3_route.drc.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $file
puts "eco_3_route router violations $violations"
if {$violations > 0} { flow_fail "$violations router violations left, see reports/eco_3_route.drc.rpt" }

set antennas [check_antennas -report_file $flow_out/reports/eco_3_route.antenna.rpt]
puts "eco_3_route antenna violations $antennas"
report_wire_length -summary

# The final stage of the main flow reads this name.
save_stage 10_detail_route
