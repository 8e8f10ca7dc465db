# tocantins-dtc top level, register-file derivative: the specification's limits
# The derivative keeps the 850 MHz grade's partitions, clocks, port budgets, layers and drop on the strip, and builds
# each output queue from two 64x64 register files instead of one 128x64. Every FIFO macro is taken at 1.0 mW.
kind = "block"
kit = "asap7"
cells = 28000                  # top logic alone, twice the planned 14,000

[limits]
ir_drop_pct = 2.0              # top share of the 3% static drop; the partition holds 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.0 }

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

# outline: the strip's partitions and column of lane port buffers, channels of at most 12 um, and a top region
# at 52% utilization with sixteen queue macros (about 130.95 x 480.6 um)
[[goal]]
figure = "die_area_um2"
max = 63500
