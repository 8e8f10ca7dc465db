set ::env(CORNERS) {SS FF}
source flow/common.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
source flow/hold_repair.tcl

# A level may bring settings of the router's own, kept with the tool layer.
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
    source $::env(ROUTER_SETTINGS_TCL)
}

# LAYERS
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# GLOBAL ROUTE
file mkdir $build_dir/reports
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose

# REPAIR
# Repairs after global routing go in incrementally, so only the nets that they touch are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_hold [hold_margin route_global]
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold [hold_margin route_global]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_incremental.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
foreach lib_corner $lib_corners {
    puts "global route $lib_corner: setup [format %.1f [worst_slack -max -corner $lib_corner]] ps,\
        hold [format %.1f [worst_slack -min -corner $lib_corner]] ps"
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $build_dir/reports/route_global_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/route_global_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/route_global_electrical.txt

# ENDPOINTS
# Every setup endpoint at SS with its worst slack and startpoint, for the breakdown by path class.
set endpoint_file [open $build_dir/reports/route_global_endpoints.txt w]
set endpoint_paths [find_timing_paths -path_delay max -corner SS -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 10000]
foreach path $endpoint_paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    puts $endpoint_file "$endpoint $startpoint [format %.1f [get_property $path slack]]"
}
close $endpoint_file

# CHECKPOINT
write_guides $build_dir/route.guide
write_db $build_dir/route_global.odb
write_def $build_dir/route_global.def
