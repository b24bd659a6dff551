# ----------------------------------------------------------------------------
# write_spare_map.tcl : spare cell map from the final database
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
load_stage final

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Clock port or reset driver behind a net, through the buffers, delay cells and
# inverter pairs of the trees
proc net_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [expr {$inverted ? "~" : ""}][$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "-" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            return [expr {$inverted ? "~" : ""}][$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return "-"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

# Groups by number
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> number]} continue
    dict lappend groups $number $inst
}
if {![dict size $groups]} { flow_fail "the final database holds no spare cell" }

# Cells that a metal-only change uses, with their function, from its mapping
set used {}
if {[info exists ::env(MECO_MAPPING)]} {
    set file [open $::env(MECO_MAPPING)]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        dict set used [lindex $line 1] [lindex $line 3]
    }
    close $file
}

set map [open $::env(SPARE_MAP) w]
puts $map "# Spare cells of the rdp block, written from the final database by flow/write_spare_map.tcl"
puts $map "# Places are the lower-left corners in um. A flip-flop lists its clock, reset and scan enable"
puts $map "# sources and the net of its scan output; every gate input is on its group's tie nets."
if {[dict size $used]} {
    puts $map "# A used cell ends with its function and the nets of its pins, as the change's mapping gives them."
}
puts $map [format "# %-5s %-20s %-18s %9s %9s %-6s %s" group instance cell x_um y_um orient wiring]
set cells 0
set flops 0
set used_cells 0
foreach number [lsort -integer [dict keys $groups]] {
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $number]] {
        lassign [$inst getLocation] x y
        set master [[$inst getMaster] getName]
        set wiring ""
        if {[string match sg13g2_sdf* $master]} {
            set wiring [format "clock %s reset %s scan_enable %s scan_out %s" \
                [net_source [[$inst findITerm CLK] getNet]] [net_source [[$inst findITerm RESET_B] getNet]] \
                [net_source [[$inst findITerm SCE] getNet]] [pin_net $inst Q]]
            incr flops
        } elseif {[string match sg13g2_tie* $master]} {
            set wiring "net [pin_net $inst L_LO]"
        }
        if {[dict exists $used [$inst getName]]} {
            set pins {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
                lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
            }
            set wiring [string trim "$wiring used \"[dict get $used [$inst getName]]\" [join $pins { }]"]
            incr used_cells
        }
        puts $map [format "%-7d %-20s %-18s %9.2f %9.2f %-6s %s" $number [$inst getName] $master \
                       [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $wiring]
        incr cells
    }
}
close $map
puts "spare map: [dict size $groups] groups, $cells cells, $flops flip-flops, $used_cells used in $::env(SPARE_MAP)"
