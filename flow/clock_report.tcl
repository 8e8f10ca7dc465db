source flow/common.tcl
source flow/clock_procs.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
set ::env(MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build_dir/final.spef

# The tree's own delays, without derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# REPORTS
file mkdir $build_dir/reports
set clock_port [get_name [lindex [get_property [get_clocks clk] sources] 0]]
set report [open $build_dir/reports/final_clock_levels.txt w]
clock_report_levels $clock_port $report
puts $report ""
with_output_to_variable latency {report_clock_latency -include_internal_latency}
puts $report $latency
with_output_to_variable skew {report_clock_skew}
puts $report $skew
close $report
