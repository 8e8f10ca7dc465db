name,figure,value
dtc_part,cell_area_um2,2804.05
dtc_part,core_area_um2,9137.5
dtc_part,die_area_um2,9564.87
dtc_part,excepted_endpoints,0
dtc_part,exceptions,2
dtc_part,hold_slack_ns,0.004443
dtc_part,period_ns,1.176
dtc_part,power_mw,70.4716
dtc_part,setup_slack_ns,0.074717
dtc_part,synth_cells,15126
dtc_part,timed_endpoints,17502
dtc_part,wire_length_um,130986
dtc_part_eco,cell_area_um2,2806.05
dtc_part_eco,cells_added_and_moved,23
dtc_part_eco,core_area_um2,9137.5
dtc_part_eco,die_area_um2,9564.87
dtc_part_eco,excepted_endpoints,0
dtc_part_eco,exceptions,2
dtc_part_eco,hold_slack_ns,0.004295
dtc_part_eco,period_ns,1.176
dtc_part_eco,power_mw,70.4721
dtc_part_eco,setup_slack_ns,0.074718
dtc_part_eco,synth_cells,15066
dtc_part_eco,timed_endpoints,17502
dtc_part_eco,wire_length_um,131291
dtc_part_g1000,cell_area_um2,2848.47
dtc_part_g1000,core_area_um2,9137.5
dtc_part_g1000,die_area_um2,9564.87
dtc_part_g1000,excepted_endpoints,0
dtc_part_g1000,exceptions,2
dtc_part_g1000,hold_slack_ns,0.003223
dtc_part_g1000,period_ns,1
dtc_part_g1000,power_mw,82.7574
dtc_part_g1000,setup_slack_ns,0.044652
dtc_part_g1000,synth_cells,15498
dtc_part_g1000,timed_endpoints,17506
dtc_part_g1000,wire_length_um,134335
dtc_part_g1000_eco,cell_area_um2,2850.51
dtc_part_g1000_eco,cells_added_and_moved,24
dtc_part_g1000_eco,core_area_um2,9137.5
dtc_part_g1000_eco,die_area_um2,9564.87
dtc_part_g1000_eco,excepted_endpoints,0
dtc_part_g1000_eco,exceptions,2
dtc_part_g1000_eco,hold_slack_ns,0.003264
dtc_part_g1000_eco,period_ns,1
dtc_part_g1000_eco,power_mw,82.7579
dtc_part_g1000_eco,setup_slack_ns,0.044326
dtc_part_g1000_eco,synth_cells,15504
dtc_part_g1000_eco,timed_endpoints,17506
dtc_part_g1000_eco,wire_length_um,134507
dtc_part_limit80,cell_area_um2,2806.05
dtc_part_limit80,cells_added_removed_and_moved,0
dtc_part_limit80,core_area_um2,9137.5
dtc_part_limit80,die_area_um2,9564.87
dtc_part_limit80,excepted_endpoints,0
dtc_part_limit80,exceptions,2
dtc_part_limit80,hold_slack_ns,0.003885
dtc_part_limit80,period_ns,1.176
dtc_part_limit80,power_mw,70.4722
dtc_part_limit80,setup_slack_ns,0.074718
dtc_part_limit80,synth_cells,15120
dtc_part_limit80,timed_endpoints,17502
dtc_part_limit80,wire_length_um,131300
dtc_part_short,cell_area_um2,2844.51
dtc_part_short,core_area_um2,9136.41
dtc_part_short,die_area_um2,9611.6
dtc_part_short,excepted_endpoints,0
dtc_part_short,exceptions,2
dtc_part_short,hold_slack_ns,0.005461
dtc_part_short,period_ns,1.176
dtc_part_short,power_mw,70.6568
dtc_part_short,setup_slack_ns,0.039424
dtc_part_short,synth_cells,15126
dtc_part_short,timed_endpoints,17510
dtc_part_short,wire_length_um,155208
dtc_part_short_eco,cell_area_um2,2846.51
dtc_part_short_eco,cells_added_and_moved,23
dtc_part_short_eco,core_area_um2,9136.41
dtc_part_short_eco,die_area_um2,9611.6
dtc_part_short_eco,excepted_endpoints,0
dtc_part_short_eco,exceptions,2
dtc_part_short_eco,hold_slack_ns,0.005461
dtc_part_short_eco,period_ns,1.176
dtc_part_short_eco,power_mw,70.6581
dtc_part_short_eco,setup_slack_ns,0.039423
dtc_part_short_eco,synth_cells,15066
dtc_part_short_eco,timed_endpoints,17510
dtc_part_short_eco,wire_length_um,155479
dtc_top,bench_latency_cycles,17
dtc_top,bench_stubs_per_cycle,5.95
dtc_top,cell_area_um2,4860.78
dtc_top,core_area_um2,58836.4
dtc_top,die_area_um2,60106.1
dtc_top,excepted_endpoints,40
dtc_top,exceptions,7
dtc_top,hold_slack_ns,0.00768
dtc_top,max_delays_ns,0.5
dtc_top,period_ns,1.176
dtc_top,power_mw,334.059
dtc_top,setup_slack_ns,0.059214
dtc_top,synth_cells,22762
dtc_top,timed_endpoints,31812
dtc_top,wire_length_um,588324
dtc_top_eco,bench_latency_cycles,17
dtc_top_eco,bench_stubs_per_cycle,5.95
dtc_top_eco,cell_area_um2,4860.78
dtc_top_eco,core_area_um2,58836.4
dtc_top_eco,die_area_um2,60106.1
dtc_top_eco,excepted_endpoints,40
dtc_top_eco,exceptions,7
dtc_top_eco,hold_slack_ns,0.00768
dtc_top_eco,max_delays_ns,0.5
dtc_top_eco,period_ns,1.176
dtc_top_eco,power_mw,334.061
dtc_top_eco,setup_slack_ns,0.059221
dtc_top_eco,synth_cells,22762
dtc_top_eco,timed_endpoints,31812
dtc_top_eco,wire_length_um,588324
dtc_top_g1000,bench_latency_cycles,17
dtc_top_g1000,bench_stubs_per_cycle,5.95
dtc_top_g1000,cell_area_um2,4926.55
dtc_top_g1000,core_area_um2,58836.4
dtc_top_g1000,die_area_um2,60106.1
dtc_top_g1000,excepted_endpoints,40
dtc_top_g1000,exceptions,7
dtc_top_g1000,hold_slack_ns,0.004968
dtc_top_g1000,max_delays_ns,0.5
dtc_top_g1000,period_ns,1
dtc_top_g1000,power_mw,392.033
dtc_top_g1000,setup_slack_ns,0.03335
dtc_top_g1000,synth_cells,23163
dtc_top_g1000,timed_endpoints,31808
dtc_top_g1000,wire_length_um,559851
dtc_top_g1000_eco,bench_latency_cycles,17
dtc_top_g1000_eco,bench_stubs_per_cycle,5.95
dtc_top_g1000_eco,cell_area_um2,4926.55
dtc_top_g1000_eco,core_area_um2,58836.4
dtc_top_g1000_eco,die_area_um2,60106.1
dtc_top_g1000_eco,excepted_endpoints,40
dtc_top_g1000_eco,exceptions,7
dtc_top_g1000_eco,hold_slack_ns,0.004968
dtc_top_g1000_eco,max_delays_ns,0.5
dtc_top_g1000_eco,period_ns,1
dtc_top_g1000_eco,power_mw,392.034
dtc_top_g1000_eco,setup_slack_ns,0.03335
dtc_top_g1000_eco,synth_cells,23163
dtc_top_g1000_eco,timed_endpoints,31808
dtc_top_g1000_eco,wire_length_um,559851
dtc_top_limit80,bench_latency_cycles,17
dtc_top_limit80,bench_stubs_per_cycle,5.95
dtc_top_limit80,cell_area_um2,4860.78
dtc_top_limit80,core_area_um2,58836.4
dtc_top_limit80,die_area_um2,60106.1
dtc_top_limit80,excepted_endpoints,40
dtc_top_limit80,exceptions,7
dtc_top_limit80,hold_slack_ns,0.00768
dtc_top_limit80,max_delays_ns,0.5
dtc_top_limit80,period_ns,1.176
dtc_top_limit80,power_mw,334.062
dtc_top_limit80,setup_slack_ns,0.059221
dtc_top_limit80,synth_cells,22762
dtc_top_limit80,timed_endpoints,31812
dtc_top_limit80,wire_length_um,588324
dtc_top_rf64,bench_latency_cycles,17
dtc_top_rf64,bench_stubs_per_cycle,5.95
dtc_top_rf64,cell_area_um2,5168.67
dtc_top_rf64,core_area_um2,61618.3
dtc_top_rf64,die_area_um2,62934.6
dtc_top_rf64,excepted_endpoints,40
dtc_top_rf64,exceptions,7
dtc_top_rf64,hold_slack_ns,0.008086
dtc_top_rf64,max_delays_ns,0.5
dtc_top_rf64,period_ns,1.176
dtc_top_rf64,power_mw,380.381
dtc_top_rf64,setup_slack_ns,0.076321
dtc_top_rf64,synth_cells,22927
dtc_top_rf64,timed_endpoints,33016
dtc_top_rf64,wire_length_um,626722
dtc_top_rf64_eco,bench_latency_cycles,17
dtc_top_rf64_eco,bench_stubs_per_cycle,5.95
dtc_top_rf64_eco,cell_area_um2,5168.67
dtc_top_rf64_eco,core_area_um2,61618.3
dtc_top_rf64_eco,die_area_um2,62934.6
dtc_top_rf64_eco,excepted_endpoints,40
dtc_top_rf64_eco,exceptions,7
dtc_top_rf64_eco,hold_slack_ns,0.008086
dtc_top_rf64_eco,max_delays_ns,0.5
dtc_top_rf64_eco,period_ns,1.176
dtc_top_rf64_eco,power_mw,380.383
dtc_top_rf64_eco,setup_slack_ns,0.076321
dtc_top_rf64_eco,synth_cells,22927
dtc_top_rf64_eco,timed_endpoints,33016
dtc_top_rf64_eco,wire_length_um,626722
dtc_top_short,bench_latency_cycles,17
dtc_top_short,bench_stubs_per_cycle,5.95
dtc_top_short,cell_area_um2,4696.66
dtc_top_short,core_area_um2,58790.1
dtc_top_short,die_area_um2,59906.3
dtc_top_short,excepted_endpoints,40
dtc_top_short,exceptions,7
dtc_top_short,hold_slack_ns,0.00905
dtc_top_short,max_delays_ns,0.5
dtc_top_short,period_ns,1.176
dtc_top_short,power_mw,334.401
dtc_top_short,setup_slack_ns,0.083409
dtc_top_short,synth_cells,22762
dtc_top_short,timed_endpoints,31812
dtc_top_short,wire_length_um,480397
dtc_top_short_eco,bench_latency_cycles,17
dtc_top_short_eco,bench_stubs_per_cycle,5.95
dtc_top_short_eco,cell_area_um2,4696.66
dtc_top_short_eco,core_area_um2,58790.1
dtc_top_short_eco,die_area_um2,59906.3
dtc_top_short_eco,excepted_endpoints,40
dtc_top_short_eco,exceptions,7
dtc_top_short_eco,hold_slack_ns,0.00905
dtc_top_short_eco,max_delays_ns,0.5
dtc_top_short_eco,period_ns,1.176
dtc_top_short_eco,power_mw,334.406
dtc_top_short_eco,setup_slack_ns,0.083409
dtc_top_short_eco,synth_cells,22762
dtc_top_short_eco,timed_endpoints,31812
dtc_top_short_eco,wire_length_um,480397
