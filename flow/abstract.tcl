# One corner per session, because a session with several corners writes the slow clock-to-output into every view.
set ::env(PORT_DRIVERS) 0
source flow/common.tcl
read_db $build_dir/$::env(ABSTRACT_SOURCE).odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
file mkdir $build_dir/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
}
