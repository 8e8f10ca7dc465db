set ::env(CORNERS) {SS FF}
source flow/common.tcl
read_db $build_dir/route_global.odb
read_guides $build_dir/route.guide
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use

# A level may bring settings of the router's own, kept with the tool layer.
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
    source $::env(ROUTER_SETTINGS_TCL)
}

# DETAILED ROUTE
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules and no diode cell, so the check is kept only as a record.
check_antennas -report_file $build_dir/reports/route_antennas.rpt

# CHECKPOINT
write_db $build_dir/route_detail.odb
