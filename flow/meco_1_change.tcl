# ----------------------------------------------------------------------------
# meco_1_change.tcl : spare cells of the mapping wired into the base
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach cell $sram_cells { read_lef $platform/lef/$cell.lef }
read_def $::env(MECO_BASE_DEF)
read_slow_libs

set block [ord::get_db_block]

# ============================================================================
# Mapping
# ============================================================================

set mapping {}
set file [open $::env(MECO_MAPPING)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[catch {llength $line}] || [llength $line] < 5} { flow_fail "mapping line not understood: $line" }
    lappend mapping $line
}
close $file
if {[llength $mapping] == 0} { flow_fail "the mapping names no cell" }

proc pin_net_name {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    return [$net getName]
}

# A spare cell is unused while its inputs sit on its own group's tie nets,
# its gate output drives nothing and its flip-flop output feeds only its
# scan link.
proc check_unused {inst group} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin  [[$iterm getMTerm] getName]
        set net  [pin_net_name $iterm]
        if {[$iterm isInputSignal]} {
            if {$pin in {CLK RESET_B SCE SCD}} continue
            if {![string match "spare_${group}_low_*" $net]} { return "input $pin is on $net" }
        } elseif {$net ne "" && $net ne "spare_${group}_flop_q"} {
            return "output $pin drives $net"
        } elseif {$net eq "spare_${group}_flop_q" && [llength [[$iterm getNet] getITerms]] != 2} {
            return "output $pin has loads besides its scan link"
        }
    }
    return ""
}

set used_groups {}
set named_cells {}
set refused 0
foreach line $mapping {
    lassign $line kind name master function
    if {$name in $named_cells} { puts "meco_1_change refused: $name is named twice"; incr refused; continue }
    lappend named_cells $name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { puts "meco_1_change refused: $name is missing"; incr refused; continue }
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} { puts "meco_1_change refused: $name is a $actual, not a $master"; incr refused; continue }
    switch $kind {
        spare {
            if {![regexp {^spare_([0-9]+)_[a-z]+_[0-9]+$} $name -> group]} {
                puts "meco_1_change refused: $name is no spare cell"; incr refused; continue
            }
            set reason [check_unused $inst $group]
            if {$reason ne ""} { puts "meco_1_change refused: $name is used ($reason)"; incr refused; continue }
            if {$group ni $used_groups} { lappend used_groups $group }
        }
        split {
            foreach pair [lrange $line 4 end] {
                if {![[$inst findITerm [lindex $pair 0]] isOutputSignal]} {
                    puts "meco_1_change refused: split cell $name may move its output alone"; incr refused
                }
            }
        }
        default { puts "meco_1_change refused: kind $kind of $name"; incr refused }
    }
    foreach pair [lrange $line 4 end] {
        if {[llength $pair] != 2 || [$inst findITerm [lindex $pair 0]] eq "NULL"} {
            puts "meco_1_change refused: $name has no pin [lindex $pair 0]"; incr refused
        }
    }
}
if {$refused > 0} { flow_fail "the mapping was refused on $refused counts" }
puts "meco_1_change groups used: [lsort -integer $used_groups]"

# ============================================================================
# Connections
# ============================================================================

# Pins of every net before the change
set released_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set released_pins [$net getName] [lsort $pins]
}

set named_nets {}
set new_nets   {}
foreach line $mapping {
    set inst [$block findInst [lindex $line 1]]
    foreach pair [lrange $line 4 end] {
        lassign $pair pin name
        lappend named_nets $name
        set iterm [$inst findITerm $pin]
        if {[pin_net_name $iterm] eq $name} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            lappend new_nets $name
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect $net
    }
}

# The change may touch the named nets and the tie nets of the groups used.
set touched {}
set lost {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    set pins [lsort $pins]
    if {![dict exists $released_pins $name]} { lappend touched $name; continue }
    set before [dict get $released_pins $name]
    if {$before eq $pins} continue
    lappend touched $name
    set tie [expr {[regexp {^spare_([0-9]+)_low_[0-9]+$} $name -> group] && $group in $used_groups}]
    if {$name ni $named_nets && !$tie} { flow_fail "net $name changed, which the mapping does not name" }
    foreach pin $before {
        if {$pin ni $pins} { lappend lost $name; break }
    }
}

# Nets that lost a pin are routed anew. The others keep their wiring, and
# the router adds the branches to their new pins.
set rerouted 0
foreach name $lost {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}

# A net that gains loads gets them one a round, so that each branch is
# spliced onto wiring that is already fixed and no ring can form.
set file [open $flow_out/meco_nets.txt w]
foreach name [lsort $touched] {
    set kind [expr {$name in $new_nets ? "new" : ($name in $lost ? "rerouted" : "branched")}]
    set loads {}
    if {$kind eq "branched"} {
        foreach iterm [[$block findNet $name] getITerms] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$pin ni [dict get $released_pins $name]} { lappend loads $pin }
        }
    }
    puts $file [format "%-24s %-9s %s" $name $kind [lsort $loads]]
}
close $file
puts "meco_1_change nets touched [llength $touched], new [llength $new_nets], rerouted $rerouted"

write_def $flow_out/meco_1_change.def
