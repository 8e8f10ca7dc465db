source flow/common.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# LIMIT PATHS
# Worst setup slack at the slow corner from each lane's upper count bits, which feed the limit compare, the request
# gating and the allocator in one cycle.
file mkdir $build_dir/reports
set report [open $build_dir/reports/final_limit.txt w]
set upper_counts [get_cells *u_status.count*]
foreach lane {0 1 2 3} {
    set counts {}
    foreach cell $upper_counts {
        set name [string map {\\ {}} [get_full_name $cell]]
        if {[regexp "^g_lane\\\[$lane\\\]\\.u_lane\\.u_status\\.count\\\[\[456\]\\\]" $name]} {
            lappend counts $cell
        }
    }
    if {[llength $counts] != 3} {
        error "limit paths: lane $lane has [llength $counts] upper count registers, not 3"
    }
    set path [lindex [find_timing_paths -from $counts -path_delay max] 0]
    puts $report "lane $lane [format %.1f [get_property $path slack]] ps to [get_full_name [get_property $path endpoint]]"
}
close $report
