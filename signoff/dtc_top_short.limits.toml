# tocantins-dtc top level, short outline: the specification's limits
# The derivative keeps the 850 MHz grade's netlist, clocks, port budgets, layers and drop on an outline of about
# 2:1 instead of 3.5:1, with the lanes still on the west and east edges.
kind = "block"
kit = "asap7"
cells = 28000                  # top logic alone, twice the planned 14,000

[limits]
ir_drop_pct = 2.0              # top share of the 3% static drop; the partition holds 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 1.0 }

# AXI4-Lite on the divided clock, 425 MHz, and its forwarded copy
[[timing.clock]]
name = ["cfg_clk", "cfg_clk_out"]
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

# core clock, 850 MHz
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.29]
output_ns = [0.0, 1.29]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# input and output lanes, adjacent neighbours
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained workload, 1.25 copies per stub
[[goal]]
figure = "bench_stubs_per_cycle"
min = 5.2

# input lane to output lane, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 18

# outline: about 2:1, four partitions at 52% utilization beside a column of lane port buffers, channels of at
# most 12 um, and the top region at its first density
[[goal]]
figure = "die_area_um2"
max = 60500
