# ----------------------------------------------------------------------------
# 8_cts_repair.tcl : setup and hold repair behind the clock tree
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
load_stage 7_clock_tree scenes

# The port budgets follow the built tree, so both SDCs are read again.
read_scenes 8_cts_repair
check_constrained 8_cts_repair
set_wire_estimates
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

set block [ord::get_db_block]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# ============================================================================
# Buffer trees of constant and reset nets
# ============================================================================

# Cells that a net reaches through buffers and inverters, each with the
# value or polarity that it sees, and the buffers and inverters between. A
# buffer in front of a port is a leaf, as the port's own buffer.
proc buffer_tree {root value} {
    set queue [list [list $root $value]]
    set leaves {}
    set tree {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net value
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set out  [output_iterm $inst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]
                && ![llength [[$out getNet] getBTerms]]} {
                lappend tree $inst
                lappend queue [list [$out getNet] [expr {$kind eq "inv" ? !$value : $value}]]
            } else {
                lappend leaves [list $iterm $value]
            }
        }
    }
    list $tree $leaves
}

proc remove_cells {cells} {
    foreach inst $cells {
        set net [[output_iterm $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Constant nets
# Synthesis gives the reset pins of the flip-flops without a reset one tie
# cell, and the placement repairs buffered that net into a tree of some
# hundred buffers and inverters. Sign-off judges the slew of a constant net
# like any other, while the repairs pass it by. The tree is taken out and
# every load is tied by a cell of its own beside it.
# FLOW_KEEP_TIES names tie cells that stay as they are, with their nets.
set keep_pattern ""
if {[info exists ::env(FLOW_KEEP_TIES)]} { set keep_pattern $::env(FLOW_KEEP_TIES) }
set kept {}
set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    if {$keep_pattern ne "" && [string match $keep_pattern [$inst getName]]} {
        set net [[output_iterm $inst] getNet]
        lappend kept [list $inst [$inst getName] [$net getName] [llength [$net getITerms]]]
        continue
    }
    lappend ties $inst
}
set removed 0
foreach tie $ties {
    set own  [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi"}]
    set root [[output_iterm $tie] getNet]
    lassign [buffer_tree $root $own] tree leaves
    if {![llength $tree]} continue

    # Loads of the other value hang on a tie cell of that value.
    set other NULL
    foreach entry $leaves {
        lassign $entry iterm value
        $iterm disconnect
        if {$value == $own} {
            $iterm connect $root
            continue
        }
        if {$other eq "NULL"} {
            set name [$tie getName]_other
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$own ? "sg13g2_tielo" : "sg13g2_tiehi"}]] $name]
            $cell setLocation {*}[$tie getLocation]
            $cell setPlacementStatus PLACED
            set other [odb::dbNet_create $block $name]
            [output_iterm $cell] connect $other
        }
        $iterm connect $other
    }
    remove_cells $tree
    incr removed [llength $tree]
}
puts "removed $removed buffers and inverters from constant nets"
foreach entry $kept {
    lassign $entry inst name net
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets $net]
}
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
foreach entry $kept {
    lassign $entry inst name net count
    set tie [$block findInst $name]
    set tie_net [expr {$tie eq "NULL" ? "NULL" : [[output_iterm $tie] getNet]}]
    if {$tie_net eq "NULL" || [$tie_net getName] ne $net || [llength [$tie_net getITerms]] != $count} {
        flow_fail "kept tie $name lost its net $net or some of its $count pins"
    }
}
if {[llength $kept]} { puts "kept [llength $kept] tie cells matching $keep_pattern with their nets" }

# Reset nets
# The placement repairs strung the core reset's 1,067 loads on buffers up to
# 44 deep, and the reset recovery path became the worst of the block. The
# buffers are taken out, and the electrical repair below builds the tree
# again from the synchronizer's output.
foreach driver {u_core_reset.u_bypass u_axi_reset.u_bypass} {
    set root [[output_iterm [$block findInst $driver]] getNet]
    lassign [buffer_tree $root 1] tree leaves
    foreach entry $leaves {
        lassign $entry iterm value
        if {!$value} { flow_fail "the reset net of $driver passes an inverter" }
        $iterm disconnect
        $iterm connect $root
    }
    remove_cells $tree
    puts "removed [llength $tree] buffers from the reset net of $driver, [llength $leaves] loads"
}
connect_supplies


# ============================================================================
# Port buffers
# ============================================================================

# Every port that switches gets a buffer of its own ahead of the logic, so
# that its load and drive do not depend on what lies behind it. The repairs
# leave these buffers in place.
buffer_ports -inputs -outputs

# Every input that the logic reads must now meet a buffer and nothing else.
set bare {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk axi_clk}} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    lappend bare [$bterm getName]
}
if {[llength $bare]} { flow_fail "[llength $bare] inputs without a port buffer, such as [lrange $bare 0 4]" }

# With FLOW_HOLD_PORT_NETS set, the wire from each input to its buffer is
# held, because setup repair at 6.25 ns hangs a second buffer on the core
# reset pin, under its bound, beside the synchronizer.
if {[info exists ::env(FLOW_HOLD_PORT_NETS)] && $::env(FLOW_HOLD_PORT_NETS)} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk axi_clk}} continue
        $net setDoNotTouch true
    }
}
connect_supplies
detailed_placement

# ============================================================================
# Repairs
# ============================================================================

# Electrical repair
# Limits keep a 10% margin, as the extracted wires of the slow corner carry
# 12% more capacitance than the nominal rules.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
connect_supplies
detailed_placement

# Resets into crossings
# With FLOW_RESET_CROSSING set, setup and hold repair also time the paths
# from each reset synchronizer through the set and clear arcs of its
# registers into the other clock's registers, which may be out of reset
# and sampling. The same paths into the reset's own domain end at
# registers that the reset holds, so they are left out.
if {[info exists ::env(FLOW_RESET_CROSSING)] && $::env(FLOW_RESET_CROSSING)} {
    set ::sta_preset_clear_arcs_enabled 1
    foreach mode $flow_modes {
        set_mode $mode
        foreach {sync clock} {u_core_reset core_clk u_axi_reset axi_clk} {
            set_false_path -from [get_cells $sync.second_stage*] \
                -to [get_pins -of_objects [all_registers -clock $clock] -filter "name == D"]
        }
    }
    set_mode func
}

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.10
connect_supplies
detailed_placement

# Hold at the inputs
# With FLOW_INPUT_HOLD_MARGIN set, hold repair also takes every timed input
# that many ns before the clock's mean arrival. Sign-off places each
# port's reference at the mean of its own corner, and at the fast corner
# the sample data registers on their gated branch sat 0.07 ns later than the
# flow's reference, which left them 0.015 ns of hold.
if {[info exists ::env(FLOW_INPUT_HOLD_MARGIN)]} {
    set_mode func
    set early [expr {-$::env(FLOW_INPUT_HOLD_MARGIN)}]
    set core_inputs [get_ports {s_axis_t* m_axis_tready scan_in*} -filter "direction == input"]
    set axi_inputs  [get_ports {s_axil_*} -filter "direction == input"]
    set_input_delay {*}[at_mean_arrival core_clk] -min $early -add_delay $core_inputs
    set_input_delay {*}[at_mean_arrival axi_clk] -min $early -add_delay $axi_inputs
    puts "input hold margin $::env(FLOW_INPUT_HOLD_MARGIN) ns on [llength $core_inputs] core_clk and [llength $axi_inputs] axi_clk inputs"
}

# Hold repair
estimate_parasitics -placement
repair_hold 0.05 0.10
connect_supplies

# Legal placement
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_slacks 8_cts_repair $flow_scenes
foreach scene $flow_scenes {
    report_checks -path_delay max -corner $scene -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
        > $flow_out/reports/8_cts_repair.paths_$scene.rpt
    report_checks -path_delay min -corner $scene -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3 > $flow_out/reports/8_cts_repair.hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/8_cts_repair.electrical.rpt
report_design_area

save_stage 8_cts_repair
