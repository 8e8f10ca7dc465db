# One corner per session, because a session with several corners writes the slow clock-to-output into every view.
# The views are written without a driving cell on the ports, which the model would add into every arc.
set ::env(PORT_DRIVERS) 0
source flow/common.tcl
set source $::env(ABSTRACT_SOURCE)
read_db $build_dir/$source.odb
source $platform/setRC.tcl

# PARASITICS
# A routed source carries its clock tree and extracted wires, so its views give the tree's insertion delay.
if {$source eq "final"} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $build_dir/final.spef
} else {
    read_sdc $::env(SDC_FILE)
    estimate_parasitics -placement
}

# VIEWS
file mkdir $build_dir/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
}
