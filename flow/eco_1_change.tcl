# ----------------------------------------------------------------------------
# eco_1_change.tcl : netlist change placed into the routed database
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_BASE)
read_slow_libs

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set prefix $::env(ECO_PREFIX)

# ============================================================================
# Released layout
# ============================================================================

# The pins of every net are written down, so that later stages know which
# nets the change touched. Released cells are locked for every placement
# step of the ECO and set back to placed at the end.
write_pin_sets $flow_out/eco_released_pins.txt
set released {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    lappend released [$inst getName]
}
puts "released cells [llength $released]"
write_removed $flow_out/eco_released_cells.txt $released
remove_fillers
lock_released $released

# ============================================================================
# Netlist change
# ============================================================================

set clock_loads       {}
set reset_loads       {}
set scan_enable_loads {}
set new_flops         {}
set removed           {}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} { return $net }
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { flow_fail "the change names net $name, which the layout lacks" }
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
    return $net
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { flow_fail "net $name exists already" }
    odb::dbNet_create $::block $name
}

proc eco_cell {name master connections} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { flow_fail "no master $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    foreach connection $connections {
        lassign $connection pin net
        [$inst findITerm $pin] connect [find_net $net]
    }
}

# Every new flip-flop is the scan twin of the synthesized one. Its clock,
# reset and scan enable join their trees after placement, and its scan
# data is its own output until the chains take it.
proc eco_flop {name master q_net connections} {
    if {![regexp {^sg13g2_df(rbp|rbpq)_([0-9]+)$} $master -> kind drive]} { flow_fail "flip-flop $name is a $master" }
    # Register names carry escaped brackets, as synthesis wrote them into
    # the released database.
    set name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_sdf${kind}_$drive] $name]
    [$inst findITerm Q] connect [find_net $q_net]
    [$inst findITerm SCD] connect [find_net $q_net]
    lappend ::scan_enable_loads [$inst findITerm SCE]
    foreach connection $connections {
        lassign $connection pin target
        switch -glob -- $target {
            clock:*  { lappend ::clock_loads [list [$inst findITerm $pin] [string range $target 6 end]] }
            family:* { lappend ::reset_loads [list [$inst findITerm $pin] [string range $target 7 end]] }
            tie:*    { flow_fail "flip-flop $name has a tied $pin" }
            default  { [$inst findITerm $pin] connect [find_net $target] }
        }
    }
    lappend ::new_flops $inst
}

proc eco_reconnect {name pin net} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { flow_fail "no cell $name to reconnect" }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net]
}

proc eco_remove {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { flow_fail "no cell $name to remove" }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { lappend nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    lappend ::removed $name
}

source $::env(ECO_CHANGE)
connect_supplies
puts "new flip-flops [llength $new_flops], removed cells [llength $removed]"

# ============================================================================
# Placement of the new logic
# ============================================================================

# Each new cell starts at the mean of the cells it connects to, repeated
# until the new cells settle among themselves, and is then legalized onto
# the sites that the fillers left.
set new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { lappend new_cells $inst }
}
seed_placement $new_cells
detailed_placement
check_placement -verbose

# ============================================================================
# Port buffers
# ============================================================================

# An input that the change makes read gets a buffer ahead of the logic, as
# every other input has.
set touched [touched_nets $flow_out/eco_released_pins.txt]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk axi_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || $net ni $touched || [llength [$net getITerms]] == 0} continue
    set loads [$net getITerms]
    set port [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "input_${prefix}_$port"]
    set inner [odb::dbNet_create $block "${prefix}_$port"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    lassign [pin_location $bterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port buffer [$buffer getName] for [$bterm getName], [llength $loads] loads"
}

# ============================================================================
# Clock, reset and scan enable
# ============================================================================

# Every net is limited to a fanout of 8, clocks too. A new flip-flop joins
# a net of its tree with a free slot within reach, or else a new buffer for
# each group of up to 8, which takes a free slot one level up.
foreach root {axi_clk core_clk} {
    set loads [lmap entry [lsearch -all -inline -index 1 $clock_loads $root] { lindex $entry 0 }]
    if {![llength $loads]} continue
    lassign [clock_tree [[$block findBTerm $root] getNet]] leaves upper
    attach_loads $loads $leaves $upper sg13g2_buf_8 clkbuf_${prefix}_$root 40.0
}
set family_index 0
foreach family [lsort -unique [lmap entry $reset_loads { lindex $entry 1 }]] {
    set loads [lmap entry [lsearch -all -inline -index 1 $reset_loads $family] { lindex $entry 0 }]
    set tree [buffer_tree_nets [tree_root [find_net $family]]]
    attach_loads $loads $tree $tree sg13g2_buf_2 reset_${prefix}_$family_index 80.0 1
    incr family_index
}
set tree [buffer_tree_nets [[$block findBTerm scan_en] getNet]]
attach_loads $scan_enable_loads $tree $tree sg13g2_buf_2 scan_enable_${prefix} 80.0 1
connect_supplies
detailed_placement
check_placement -verbose

# ============================================================================
# Scan chains
# ============================================================================

# Each new flip-flop enters the chain link nearest to it whose two ends
# share its clock, so no lockup latch is added. A chain takes new flops
# only while it stays within the balance of the specification.
stitch_new_flops $new_flops $flow_out/scan_chains.txt
connect_supplies

unlock_released $released
save_stage eco_1_change
write_removed $flow_out/eco_removed.txt $removed
