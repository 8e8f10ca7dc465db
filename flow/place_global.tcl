source flow/common.tcl
read_db $build_dir/scan_swap.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use

# LAYERS
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# GLOBAL PLACEMENT
# The target density stays a tenth above the core utilization, so that the pin channels and the allocator gap keep
# room for the buffers that repair adds there.
global_placement -density 0.62 -timing_driven -routability_driven -skip_io

# CHECKPOINT
write_db $build_dir/place_global.odb
write_def $build_dir/place_global.def
