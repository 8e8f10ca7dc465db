name,figure,value
dtc_part,cell_area_um2,2973.84
dtc_part,core_area_um2,9137.5
dtc_part,die_area_um2,9564.87
dtc_part,excepted_endpoints,0
dtc_part,exceptions,2
dtc_part,hold_slack_ns,0.010842
dtc_part,period_ns,1.176
dtc_part,power_mw,70.6524
dtc_part,setup_slack_ns,0.055169
dtc_part,synth_cells,15126
dtc_part,timed_endpoints,17464
dtc_part,wire_length_um,124305
dtc_part_eco,cell_area_um2,2975.84
dtc_part_eco,cells_added_and_moved,23
dtc_part_eco,core_area_um2,9137.5
dtc_part_eco,die_area_um2,9564.87
dtc_part_eco,excepted_endpoints,0
dtc_part_eco,exceptions,2
dtc_part_eco,hold_slack_ns,0.010822
dtc_part_eco,period_ns,1.176
dtc_part_eco,power_mw,70.653
dtc_part_eco,setup_slack_ns,0.055216
dtc_part_eco,synth_cells,15066
dtc_part_eco,timed_endpoints,17464
dtc_part_eco,wire_length_um,124595
dtc_top,bench_latency_cycles,17
dtc_top,bench_stubs_per_cycle,5.95
dtc_top,cell_area_um2,5015.55
dtc_top,core_area_um2,58836.4
dtc_top,die_area_um2,60106.1
dtc_top,excepted_endpoints,40
dtc_top,exceptions,7
dtc_top,hold_slack_ns,0.002282
dtc_top,max_delays_ns,0.5
dtc_top,period_ns,1.176
dtc_top,power_mw,334.902
dtc_top,setup_slack_ns,0.066348
dtc_top,synth_cells,22704
dtc_top,timed_endpoints,31748
dtc_top,wire_length_um,571136
dtc_top_eco,bench_latency_cycles,17
dtc_top_eco,bench_stubs_per_cycle,5.95
dtc_top_eco,cell_area_um2,5015.55
dtc_top_eco,core_area_um2,58836.4
dtc_top_eco,die_area_um2,60106.1
dtc_top_eco,excepted_endpoints,40
dtc_top_eco,exceptions,7
dtc_top_eco,hold_slack_ns,0.002282
dtc_top_eco,max_delays_ns,0.5
dtc_top_eco,period_ns,1.176
dtc_top_eco,power_mw,334.904
dtc_top_eco,setup_slack_ns,0.066361
dtc_top_eco,synth_cells,22704
dtc_top_eco,timed_endpoints,31748
dtc_top_eco,wire_length_um,571136
