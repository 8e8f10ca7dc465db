# ELABORATION
hierarchy -check -top dtc_queue_ram
proc
flatten

# MEMORIES AS FLOPS
# A disabled write port leaves its address and data at x, which the proof refuses in a netlist. The write enable is
# low whenever they are x, so the muxes that carry them are dropped.
memory_map
opt -mux_undef

# GATE CELLS
techmap
opt
check -assert
