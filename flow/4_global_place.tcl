# ----------------------------------------------------------------------------
# 4_global_place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan_swap

read_constraints $::env(FLOW_SDC) 4_global_place
check_constrained 4_global_place
set_wire_estimates
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

# Placement
# A target density of 0.6 leaves room in every bin for the clock tree, the
# SRAM hold cells and the repair buffers that later stages add.
global_placement -timing_driven -density 0.60

# Electrical repair
# Long nets of the final spread carry no buffers yet, and without this the
# timing read here is that of a few unbuffered wires.
estimate_parasitics -placement
repair_design
connect_supplies

# Timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $flow_out/reports/4_global_place.paths.rpt
report_clock_slacks 4_global_place
report_design_area

save_stage 4_global_place

# Congestion
# Global routing only measures the congestion here. The database is saved
# before it and holds no routes.
global_route -allow_congestion -verbose -congestion_report_file $flow_out/reports/4_global_place.congestion.rpt
