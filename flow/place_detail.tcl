source flow/common.tcl
read_db $build_dir/scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
repair_design

# Setup is repaired against ideal clocks here, because the allocator loop and the window adders miss without it.
estimate_parasitics -placement
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKPOINT
write_db $build_dir/place.odb
write_def $build_dir/place.def
