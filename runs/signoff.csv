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
