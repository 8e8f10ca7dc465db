source flow/clock_procs.tcl

set clock_port [get_name [lindex [get_property [get_clocks clk] sources] 0]]

# TREE
# The register files' clock pins stay on the clock net, so the builder balances them with the flops and hangs them
# on the same leaves.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 25 -max_sink_slew 60
