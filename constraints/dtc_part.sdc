# MODE
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}

# GRADE
set grade g850
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}

# CLOCKS
set period 1176
if {$grade eq "g1000"} {
    set period 1000
}
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
if {$mode eq "func"} {
    # Functional mode holds the scan multiplexers and clock gate test inputs on their functional setting.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Shift mode holds every scan flop on its scan input and every clock gate open.
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The timing views are written with no driving cell, because the model would add the clock driver into every arc.
set port_drivers 1
if {[info exists ::env(PORT_DRIVERS)]} {
    set port_drivers $::env(PORT_DRIVERS)
}
if {$port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LANES
set lane_inputs [get_ports {in_tdata[*] in_tvalid[*] in_tlast[*]}]
set lane_outputs [get_ports {in_tready[*]}]
set lane_budget 520
if {$grade eq "g1000"} {
    set lane_budget 450
}
if {$mode eq "shift"} {
    set lane_budget [expr {0.4 * $period}]
}
set_input_delay {*}$outside -max $lane_budget $lane_inputs
# The top's tree can reach the partitions up to 25 ps after its mean arrival at the fast corner, and the top's port
# buffer delays the lane data by at least 5 ps there, so hold is padded here for data 20 ps ahead of the mean clock.
# In the 1,000 MHz grade the partition takes 10 ps more of that hold, because the top's hold cells on the lane inputs
# stand in the channel mouths beside the column of port buffers, where they overflowed the global route.
set lane_hold_lead 20
if {$grade eq "g1000"} {
    set lane_hold_lead 30
}
set_input_delay {*}$outside -min [expr {-$lane_hold_lead}] $lane_inputs
set_output_delay {*}$outside -max $lane_budget $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# TRANSPORT, CONFIGURATION AND RESETS
set far_inputs [get_ports {xfer_pop[*] reg_wr reg_addr[*] reg_wdata[*] reg_rsel[*] rst_n cfg_rst_n scan_en}]
set far_outputs [get_ports {xfer_push[*] xfer_mark[*] xfer_data[*] reg_rdata[*] trace_grant[*]}]
set far_input_budget 500
set far_output_budget 600
if {$mode eq "shift"} {
    set far_input_budget [expr {0.4 * $period}]
    set far_output_budget [expr {0.4 * $period}]
}
set_input_delay {*}$outside -max $far_input_budget $far_inputs
set_input_delay {*}$outside -min 0 $far_inputs
set_output_delay {*}$outside -max $far_output_budget $far_outputs
set_output_delay {*}$outside -min 0 $far_outputs

# SCAN CHAINS
# Every chain enters from a lockup latch of the level before it, which opens on the falling edge, and leaves for the
# next partition about 100 um away.
set_input_delay {*}$outside -max [expr {$period / 2 + 220}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min [expr {$period / 2}] [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file macros come with a typical view alone, so their delays spread 10% either way and their setup
# and hold checks grow by 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_*]
