# ----------------------------------------------------------------------------
# report_meco_taps.tcl : worst paths through the nets that the change taps
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

set corner $::env(MECO_CORNER)
read_db $flow_out/final.odb
if {$corner eq "slow"} { read_slow_libs } else { foreach lib $fast_libs { read_liberty $lib } }
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) meco_taps
read_spef $::env(MECO_SPEF)

# Each tapped net by its driver's output pin, so that release 1.4 and 1.5
# are read alike
foreach net {_00618_ net13668 net13659 _00826_ _00833_} {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} { flow_fail "no single driver on $net" }
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -through $driver -group_path_count 1] 0]
        if {$path eq ""} { flow_fail "no $delay path through $net" }
        set slack($delay) [get_property $path slack]
        set end($delay) [get_full_name [get_property $path endpoint]]
    }
    puts [format "meco_taps %-5s %-10s setup %7.3f ns to %-40s hold %7.3f ns to %s" \
              $corner $net $slack(max) $end(max) $slack(min) $end(min)]
}
