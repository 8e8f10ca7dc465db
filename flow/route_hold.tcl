set ::env(CORNER) FF
source flow/common.tcl
# The 1,000 MHz grade's top comes from the routed trunk's trim.
set source route_detail
if {[info exists ::env(ROUTE_SOURCE)]} {
    set source $::env(ROUTE_SOURCE)
}
read_db $build_dir/$source.odb
set guides $build_dir/route.guide
if {[file exists $build_dir/$source.guide]} {
    set guides $build_dir/$source.guide
}
read_guides $guides
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
source flow/hold_repair.tcl

# This stage times the fast corner alone, so the setup bound of the hold repair cannot see the slow corner. The kit's
# hold cells are three to four times slower there than at FF: at the top, one HB1 that closed a 1.2 ps hold shortfall
# on a lane input of the register-file derivative cost that path 200 ps at SS. The top's last repair takes plain
# buffers, which close the few picoseconds left here at a third of that cost.
if {$level eq "dtc_top"} {
    set hold_cells {}
}

# A level may bring settings of the router's own, kept with the tool layer.
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
    source $::env(ROUTER_SETTINGS_TCL)
}

set block [ord::get_db_block]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# HOLD AT THE FAST CORNER
# The earlier stages repair hold with the slow and fast corners loaded together, where port delays count from the
# slow corner's mean clock arrival, and before detailed routing. Sign-off reads the fast corner alone on extracted
# wires, and so does this stage, which repairs what is left on the routed layout. The slow corner is not loaded,
# so the margin stays small to spare setup.
set hold_margin [hold_margin route]
file mkdir $build_dir/reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route_hold.spef
read_spef $build_dir/route_hold.spef
set before [worst_slack -min]
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

global_route -start_incremental
set repaired [expr {$before < $hold_margin}]
if {$repaired} {
    repair_hold $hold_margin
}

set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        lappend new_insts $inst
    }
}

# PLACEMENT OF THE NEW BUFFERS
# Only the new cells are legalized. Every other instance is locked for that step and gets its own status back.
set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
check_placement -verbose

# ROUTING
set touched_nets {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend touched_nets $net
        }
    }
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route hold: worst hold [format %.1f $before] ps, [llength $new_insts] cells added, [llength $touched_nets] nets to\
    route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/route_hold_congestion.rpt
# The repair can rewire a net without adding a cell, which leaves that net without its detailed wires.
if {$repaired} {
    detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
        -verbose 1
}
check_antennas -report_file $build_dir/reports/route_antennas.rpt

# REPORT
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route_hold.spef
read_spef $build_dir/route_hold.spef
puts "route hold: worst hold after [format %.1f [worst_slack -min]] ps"
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/route_hold.txt

# CHECKPOINT
write_db $build_dir/route.odb
