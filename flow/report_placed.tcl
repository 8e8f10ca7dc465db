source flow/common.tcl
read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
file mkdir $build_dir/reports

# TIMING AT THE SLOW CORNER
# Clocks are still ideal here, so the figures hold the clock tree's skew only as the SDC's uncertainty.
estimate_parasitics -placement
set summary [open $build_dir/reports/place_summary.txt w]
puts $summary "corner $corner"
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
    -digits 1 > $build_dir/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.txt

# TRANSPORT OF THE FARTHEST PARTITION
if {$level eq "dtc_top"} {
    set transport $build_dir/reports/place_transport.txt
    report_checks -path_delay max -from [get_pins {u_part3/xfer_push[*] u_part3/xfer_mark[*]}] -digits 1 > $transport
    report_checks -path_delay max -to [get_pins {u_part3/xfer_pop[*]}] -digits 1 >> $transport
    report_checks -path_delay max -from [get_pins {u_part3/xfer_data[*]}] -digits 1 >> $transport
    report_checks -path_delay max -to [get_pins {u_part3/reg_*}] -digits 1 >> $transport
    report_checks -path_delay max -from [get_pins {u_part3/reg_rdata[*]}] -digits 1 >> $transport
}

# AREA AND THRESHOLDS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create total 0 SL 0 L 0 R 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    dict incr counts total
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
    }
}
puts $summary "cells [dict get $counts total]"
foreach flavor {R L SL} {
    puts $summary "cells_$flavor [dict get $counts $flavor]"
}
report_design_area >> $build_dir/reports/place_summary.txt
close $summary
report_design_area

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/place_congestion.rpt
