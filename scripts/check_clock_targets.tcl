# ============================================================================
# check_clock_targets.tcl : clock trees and SRAM hold at one corner
# ============================================================================

set corner   $::env(CHECK_CORNER)
set platform $::env(PLATFORM_DIR)
set def      $::env(CHECK_DEF)
set sdc      $::env(CHECK_SDC)
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set srams    {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
if {[info exists ::env(CHECK_SRAMS)] && $::env(CHECK_SRAMS) ne ""} { set srams $::env(CHECK_SRAMS) }

proc fail {message} {
    puts "CLOCK TARGETS FAIL ($::corner): $message"
    exit 1
}

# Views
switch $corner {
    slow    { set cell_lib sg13g2_stdcell_slow_1p08V_125C; set sram_suffix slow_1p08V_125C }
    fast    { set cell_lib sg13g2_stdcell_fast_1p32V_m40C; set sram_suffix fast_1p32V_m55C }
    default { fail "unknown corner '$corner'" }
}
set views [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lib/$cell_lib.lib $sdc $def]
foreach cell $srams {
    lappend views $platform/lef/$cell.lef $::env(CHECK_LIBERTY_DIR)/${cell}_$sram_suffix.lib
}
if {$spef ne ""} { lappend views $spef }
foreach file $views {
    if {![file readable $file]} { fail "cannot read $file" }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $srams { read_lef $platform/lef/$cell.lef }
read_liberty $platform/lib/$cell_lib.lib
foreach cell $srams { read_liberty $::env(CHECK_LIBERTY_DIR)/${cell}_$sram_suffix.lib }
read_def $def
set block [ord::get_db_block]

# ============================================================================
# Clock tree present
# ============================================================================

set ::clock_tree_built 1
read_sdc $sdc

# A sink whose clock net comes straight from the port or from a clock gate
# has no tree above it. The figures would then be those of ideal wires, so
# the check stops instead of reporting them.
set sinks {}
foreach clock {core_clk axi_clk} {
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    if {[llength $pins] == 0} { fail "no register is clocked by $clock" }
    set untreed 0
    foreach pin $pins {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength [get_ports -quiet -of_objects $net]] > 0} {
            incr untreed
        } elseif {[llength $driver] == 1 && [string match *lgcp* [get_property [get_cells -of_objects $driver] ref_name]]} {
            incr untreed
        }
    }
    if {$untreed > 0} {
        fail "$untreed of [llength $pins] $clock sinks hang on the port or a clock gate, so $def has no clock tree"
    }
    dict set sinks $clock $pins
}

# ============================================================================
# Parasitics
# ============================================================================

# A placed DEF is timed with the platform's wire estimates. A routed one
# needs the router's extracted SPEF of the corner.
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { incr wired }
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics "read from $spef"

    # Unused SRAM outputs carry no net, and only drivers with loads count.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [split [sta::redirect_string_end] \n]
    set missing 0
    foreach line $annotation {
        if {[regexp {^Found ([0-9]+) partially} $line -> count] && $count > 0} { fail "$count drivers partly annotated by $spef" }
        if {![string match " *" $line]} continue
        set net [get_nets -quiet -of_objects [get_pins [string trim $line]]]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr missing }
    }
    if {$missing > 0} { fail "$missing loaded nets have no parasitics in $spef" }
} elseif {$wired > 0} {
    fail "$def is routed, so its extracted SPEF of this corner must be given"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, since the DEF has no routing"
}
puts "corner $corner: $def, parasitics $parasitics"

# ============================================================================
# SRAM input hold
# ============================================================================

# Hold is taken as the constraints time it, with uncertainty and derates.
set groups {A_DIN A_ADDR A_WEN A_MEN A_REN}
set sram_cells [get_cells * -filter "ref_name =~ RM_IHPSG13_*"]
# A derivative with other macros gives their count as CHECK_SRAM_COUNT.
set sram_count [expr {[info exists ::env(CHECK_SRAM_COUNT)] && $::env(CHECK_SRAM_COUNT) ne "" ? $::env(CHECK_SRAM_COUNT) : 8}]
if {[llength $sram_cells] != $sram_count} { fail "[llength $sram_cells] SRAMs found, $sram_count expected" }

# The unused top bits of the sum words are tied and have no path.
set hold {}
set untimed {}
set tied 0
foreach cell $sram_cells {
    set name [get_full_name $cell]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    foreach group $groups {
        set pins {}
        foreach pin $inputs {
            if {[lindex [split [get_property $pin lib_pin_name] "\["] 0] ne $group} continue
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
                incr tied
            } else {
                lappend pins $pin
            }
        }
        if {[llength $pins] == 0} { fail "$name has no $group pins" }
        set paths [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] \
                       -endpoint_path_count 1]
        if {[llength $paths] < [llength $pins]} {
            lappend untimed "$name/$group: [expr {[llength $pins] - [llength $paths]}] of [llength $pins]"
        }
        foreach path $paths {
            dict lappend hold $group [get_property $path slack]
            dict lappend hold "$name $group" [get_property $path slack]
        }
    }
}
if {[llength $untimed]} { fail "SRAM inputs without a hold path: [join $untimed {; }]" }
puts "$tied SRAM inputs are tied and have no hold path"

proc stats {values} {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] [llength $values]]
}

puts ""
puts "SRAM input hold slack at $corner (ns)"
puts [format "  %-8s %6s %9s %9s %9s" pins count worst mean negative]
foreach group $groups {
    set values [dict get $hold $group]
    lassign [stats $values] worst mean
    set negative [llength [lmap value $values { expr {$value < 0 ? $value : [continue]} }]]
    puts [format "  %-8s %6d %9.3f %9.3f %9d" $group [llength $values] $worst $mean $negative]
}
puts ""
puts [format "  %-42s %9s" SRAM worst]
foreach cell $sram_cells {
    set name [get_full_name $cell]
    set values {}
    foreach group $groups { lappend values {*}[dict get $hold "$name $group"] }
    puts [format "  %-42s %9.3f" $name [lindex [stats $values] 0]]
}

# ============================================================================
# Insertion delay and skew
# ============================================================================

# The derates are taken off, so that the figures are the trees' own delays.
unset_timing_derate

puts ""
puts "Clock insertion delay at $corner (ns, rising edge at the sink, from the port)"
puts [format "  %-9s %-6s %6s %8s %8s %8s %8s" clock sinks count minimum mean maximum spread]
set means {}
foreach clock {core_clk axi_clk} {
    set flops {}
    set macros {}
    foreach pin [dict get $sinks $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { fail "no clock arrival at [get_full_name $pin]" }
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend macros $arrival
        } else {
            lappend flops $arrival
        }
    }
    foreach kind {flops macros} {
        set values [set $kind]
        if {[llength $values] == 0} continue
        lassign [stats $values] minimum mean maximum count
        dict set means $clock $kind $mean
        puts [format "  %-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind $count $minimum $mean $maximum \
                  [expr {$maximum - $minimum}]]
    }
}

# The SRAM clock pins are tapped ahead of the registers around them, and
# the two trees are balanced for the crossings.
puts ""
set lead [expr {[dict get $means core_clk flops] - [dict get $means core_clk macros]}]
set balance [expr {[dict get $means axi_clk flops] - [dict get $means core_clk flops]}]
puts [format "  SRAM clock lead on core_clk           %8.3f ns" $lead]
puts [format "  axi_clk mean less core_clk mean       %8.3f ns" $balance]

puts "CLOCK TARGETS MEASURED ($corner) on $def"
exit 0
