source flow/common.tcl
read_db $build_dir/scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# REPAIR
# At the top the lane ports face the partitions' own port buffers across the 2 um inset, where no row fits, so their
# nets are left as single wires.
if {$level eq "dtc_top"} {
    set_dont_touch [get_nets -of_objects [get_ports {in_tdata[*] in_tvalid[*] in_tlast[*] in_tready[*]}]]
}
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
repair_design

# Setup is repaired against ideal clocks here, because the allocator loop and the window adders miss without it.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# LEGALIZATION
# A second round of setup repair on the legal placement recovers what legalization moved.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKPOINT
write_db $build_dir/place.odb
write_def $build_dir/place.def
