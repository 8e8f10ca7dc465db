set ::env(CORNERS) {SS FF}
source flow/common.tcl
read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
source flow/hold_repair.tcl

# A level may bring settings of the router's own, kept with the tool layer.
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
    source $::env(ROUTER_SETTINGS_TCL)
}
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# The tree is routed on M4 and M5, so its wires are estimated as M5 rather than the platform's clock average.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# TREE
# Each level builds its tree by script: the partition from a root at its clock pin, the top from a trunk down the
# strip to the partitions' clock pins.
set tree_script [expr {$level eq "dtc_top" ? "flow/clock_top.tcl" : "flow/clock_part.tcl"}]
source $tree_script

# SCAN ORDER
source flow/scan_order.tcl
estimate_parasitics -placement
scan_order_by_leaf $block 8

# PORT BUDGETS
# Port delays count from the mean clock arrival once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# REPAIR
# Hold goes first, so that the setup repair's own hold pass, which takes plain buffers, finds little left; what
# setup repair undoes is repaired again after it.
repair_design
repair_hold [hold_margin cts]
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold [hold_margin cts]
detailed_placement
check_placement -verbose

# REPORTS
file mkdir $build_dir/reports
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.txt
report_clock_latency -corner SS > $build_dir/reports/cts_latency.txt
set levels [open $build_dir/reports/cts_clock_levels.txt w]
clock_report_levels $clock_port $levels
close $levels
foreach lib_corner $lib_corners {
    puts "cts $lib_corner: setup [format %.1f [worst_slack -max -corner $lib_corner]] ps,\
        hold [format %.1f [worst_slack -min -corner $lib_corner]] ps"
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $build_dir/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/cts_hold.txt

# CHECKPOINT
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
