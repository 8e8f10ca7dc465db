source flow/common.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# QUEUE PATHS
# Worst setup slack at the slow corner on the routed top through the output queues' register files: from their read
# data to the output skids, through the bank mux of the register-file derivative, and into their address, enable
# and data pins.
set queues [get_cells -hierarchical -filter "ref_name == $queue_macro"]
puts "queue paths: [llength $queues] $queue_macro macros"
file mkdir $build_dir/reports
set report [open $build_dir/reports/final_queue.txt w]
puts $report "queue macros [llength $queues] $queue_macro"
foreach {name pins direction} {
    read_data  rdata_out* -through
    read_port  {raddr_in* ren_in}  -to
    write_port {waddr_in* wen_in wdata_in*} -to
} {
    set targets {}
    foreach cell $queues {
        foreach pin $pins {
            lappend targets {*}[get_pins [get_full_name $cell]/$pin]
        }
    }
    set path [lindex [find_timing_paths $direction $targets -path_delay max] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $report [format "queue %s %.1f ps at %s" $name [get_property $path slack] $endpoint]
}
close $report
