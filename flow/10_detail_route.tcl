# ----------------------------------------------------------------------------
# 10_detail_route.tcl : filler cells and detailed routes
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
load_stage 9_global_route scenes
read_scenes 10_detail_route
set_wire_estimates
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
read_guides $flow_out/9_global_route.guide

# Fillers
# Plain fill only. The kit's decap cells break the Metal1 spacing rule
# (M1.b) next to some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

# Routes
estimate_parasitics -global_routing
detailed_route -output_drc $flow_out/reports/10_detail_route.drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# Checks
# The router only warns when it ends with violations left, so the stage
# fails on any entry of its violation report.
set violations 0
set file [open $flow_out/reports/10_detail_route.drc.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $file
puts "10_detail_route router violations $violations"
if {$violations > 0} { flow_fail "$violations router violations left, see reports/10_detail_route.drc.rpt" }

set antennas [check_antennas -report_file $flow_out/reports/10_detail_route.antenna.rpt]
puts "10_detail_route antenna violations $antennas"
report_wire_length -summary

save_stage 10_detail_route
