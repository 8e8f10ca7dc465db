source flow/common.tcl
read_db $build_dir/$::env(NETLIST_STAGE).odb
write_verilog $build_dir/$::env(NETLIST_STAGE).v
