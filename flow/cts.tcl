set ::env(CORNERS) {SS FF}
source flow/common.tcl
read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use

# A level may bring settings of the router's own, kept with the tool layer.
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
    source $::env(ROUTER_SETTINGS_TCL)
}
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# The tree is routed on M4 and M5, so its wires are estimated as M5 rather than the platform's clock average.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# TREE
# The register files' clock pins stay on the clock net, so the builder balances them with the flops and hangs them
# on the same leaves.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 25 -max_sink_slew 60

foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
    foreach pin {rclk wclk} {
        set net [[$inst findITerm $pin] getNet]
        set flops 0
        foreach iterm [$net getITerms] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
        puts "clock tree: [$inst getName]/$pin on [$net getName] with $flops flops"
    }
}

# PORT BUDGETS
# Port delays count from the mean clock arrival once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# REPAIR
# Hold is repaired at both corners with a margin, because the block's hold reads a few ps worse in flat timing
# of the whole chip than alone.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose

# REPORTS
file mkdir $build_dir/reports
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.txt
foreach lib_corner $lib_corners {
    puts "cts $lib_corner: setup [format %.1f [worst_slack -max -corner $lib_corner]] ps,\
        hold [format %.1f [worst_slack -min -corner $lib_corner]] ps"
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $build_dir/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/cts_hold.txt

# CHECKPOINT
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
