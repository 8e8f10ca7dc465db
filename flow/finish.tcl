set ::env(CORNERS) {SS FF}
source flow/common.tcl
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# FILL
# Plain fillers close every gap in the rows and leave the taps in place. Decap cells stay out, because placed after
# routing they can break spacing to the wires. The placement blockages are lifted first, so that the rows of the
# top's port buffer column are filled too and every n-well reaches a tap.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# CHECKPOINT
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def

# TIMING ON EXTRACTED WIRES
# Extraction refuses a layout with shorts. The database, DEF and GDS still go on to sign-off, which reports them,
# so the stage only notes the refusal.
file mkdir $build_dir/reports
set summary [open $build_dir/reports/final_summary.txt w]
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts $summary "extraction refused: $message"
    puts "finish: no timing on extracted wires, extraction refused: $message"
} else {
    write_spef $build_dir/final.spef
    foreach lib_corner $lib_corners {
        read_spef -corner $lib_corner $build_dir/final.spef
    }
    foreach lib_corner $lib_corners {
        puts $summary "$lib_corner setup_wns_ps [format %.1f [worst_slack -max -corner $lib_corner]]"
        puts $summary "$lib_corner hold_wns_ps [format %.1f [worst_slack -min -corner $lib_corner]]"
    }
    report_checks -path_delay max -group_path_count 10 -digits 1 > $build_dir/reports/final_setup.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/final_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.txt
    report_clock_skew > $build_dir/reports/final_skew.txt
}
close $summary
