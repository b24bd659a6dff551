# ----------------------------------------------------------------------------
# write_views.tcl : hand-off timing model and abstract at one corner
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

# One corner a session. With both loaded, the fast model would take the
# slow corner's clock-to-output times and hide hold misses at the top.
set corner    $::env(FLOW_CORNER)
set views_out $::env(VIEWS_OUT)
read_db $flow_out/final.odb
foreach lib [set ::${corner}_libs] { read_liberty $lib }

# The model's SDC has no driving cells, which would add the drive of the
# clock port's buffer to every arc of the model.
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC) views_$corner
read_spef $views_out/rdp_$corner.spef

write_timing_model -library_name rdp_$corner -cell_name rdp $views_out/rdp_$corner.lib

# Abstract and netlist with supply connections
# The top's LVS needs the supplies of every cell. Fill cells hold no
# device and are left out, as in the timing netlist.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_out/rdp.lef
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
        $views_out/rdp_pg.v
}
