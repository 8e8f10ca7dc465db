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

# CORE CLOCK
set period 1176
if {$grade eq "g1000"} {
    set period 1000
}
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]

# CONFIGURATION CLOCK
set cfg_gate [get_pins u_clock_divider.u_gate.u_icg/GCLK]
if {$mode eq "shift"} {
    # In shift mode test_mode holds the divider's gate open, so cfg_clk follows every clk pulse.
    create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 1 $cfg_gate
} else {
    # The divider's gate passes the high phase of every other clk period.
    create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} $cfg_gate
}
create_generated_clock -name cfg_clk_out -source $cfg_gate -divide_by 1 [get_ports cfg_clk_out]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CASE ANALYSIS
if {$mode eq "func"} {
    # Functional mode keeps the cfg_clk divider running and holds the scan multiplexers and gate test inputs off.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode keeps every scan flop on its data input.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Shift mode holds the cfg_clk divider's gate open.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode holds every scan flop on its scan input and every clock gate open.
    set_case_analysis 1 [get_ports scan_en]
}

# SCAN PATHS
if {$mode eq "func"} {
    # Partition scan outputs feed only scan inputs of the next partition or of a chain's last top flop, and
    # functional mode holds scan_en low, so these paths carry nothing.
    # The scan path check proves this on both levels' layouts: every load of these outputs ends on a scan input,
    # and every scan enable follows scan_en through buffers.
    set_false_path -through [get_pins {u_part*/scan_out[*]}]
}
if {$mode eq "flow"} {
    # The flow keeps the hold repair of these shift paths but not their setup, which only functional mode would ask.
    set_false_path -setup -through [get_pins {u_part*/scan_out[*]}]
    # Both modes of sign-off hold scan_en and test_mode constant, so the flow does not spend repair on their setup.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk_out]
set budget 470
set cfg_budget 1290
if {$grade eq "g1000"} {
    set budget 400
    set cfg_budget 1100
}
if {$mode eq "shift"} {
    set budget [expr {0.4 * $period}]
    set cfg_budget [expr {0.4 * $period}]
}

# RESETS
# Both resets are asynchronous and pass two-flop synchronizers, so only the wire to the first stage is bounded.
set resets [get_ports {rst_n cfg_rst_n}]
set reset_stages [get_pins {u_core_reset_sync.first_stage*/D u_config_reset_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency 500 -from $resets -to $reset_stages
# The synchronizer's first stage has no hold requirement against an asynchronous edge.
set_false_path -hold -from $resets -to $reset_stages

# INPUT LANES
set_input_delay {*}$outside -max $budget [get_ports {in_tdata[*] in_tvalid[*] in_tlast[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_tdata[*] in_tvalid[*] in_tlast[*]}]
set_output_delay {*}$outside -max $budget [get_ports {in_tready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {in_tready[*]}]

# OUTPUT LANES
set_input_delay {*}$outside -max $budget [get_ports {out_tready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {out_tready[*]}]
set_output_delay {*}$outside -max $budget [get_ports {out_tdata[*] out_tvalid[*] out_tlast[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_tdata[*] out_tvalid[*] out_tlast[*]}]

# AXI4-LITE
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*]}]
set_input_delay {*}$cfg_outside -max $cfg_budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# TEST
set_input_delay {*}$outside -max $budget [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The queue macros come with a typical view alone, so their delays spread 10% either way and their setup and hold
# checks grow by 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_*]
