name,figure,value
dtc_part,cell_area_um2,2934.09
dtc_part,core_area_um2,9137.2
dtc_part,die_area_um2,9560.95
dtc_part,excepted_endpoints,0
dtc_part,exceptions,2
dtc_part,hold_slack_ns,0.010005
dtc_part,period_ns,1.176
dtc_part,power_mw,70.2709
dtc_part,setup_slack_ns,0.058599
dtc_part,synth_cells,15126
dtc_part,timed_endpoints,17464
dtc_part,wire_length_um,129479
dtc_top,bench_latency_cycles,17
dtc_top,bench_stubs_per_cycle,5.95
dtc_top,cell_area_um2,4862.69
dtc_top,core_area_um2,46150.9
dtc_top,die_area_um2,57665.8
dtc_top,excepted_endpoints,40
dtc_top,exceptions,7
dtc_top,hold_slack_ns,0.01073
dtc_top,max_delays_ns,0.5
dtc_top,period_ns,1.176
dtc_top,power_mw,332.513
dtc_top,setup_slack_ns,0.105252
dtc_top,synth_cells,22708
dtc_top,timed_endpoints,31748
dtc_top,wire_length_um,471550
