source flow/common.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# TRANSPORT OF THE FARTHEST PARTITION
# Worst setup slack at the slow corner on the routed top, with the partition's view of its own tree.
file mkdir $build_dir/reports
set transport [open $build_dir/reports/final_transport.txt w]
foreach {name paths} {
    push   {-from {u_part3/xfer_push[*] u_part3/xfer_mark[*]}}
    pop    {-to {u_part3/xfer_pop[*]}}
    return {-from {u_part3/xfer_data[*]}}
} {
    lassign $paths direction pins
    set path [lindex [find_timing_paths $direction [get_pins $pins] -path_delay max] 0]
    puts $transport "transport $name [format %.1f [get_property $path slack]] ps"
}
close $transport
