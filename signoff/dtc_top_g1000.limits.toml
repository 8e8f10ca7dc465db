# tocantins-dtc top level, 1,000 MHz grade: the specification's limits
# The grade keeps the 850 MHz grade's outline, layers, uncertainties, scan clock and drop. The neighbours' port
# budgets keep their share of the cycle (470 of 1,176 ps, 1,290 of 2,353 ps); the register-file power that the
# statement of work assumes at 850 MHz is scaled with the clock.
kind = "block"
kit = "asap7"
cells = 28000                  # top logic alone, twice the planned 14,000

[limits]
ir_drop_pct = 2.0              # top share of the 3% static drop; the partition holds 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 1.18 }   # 1.0 mW times 1000/850

# AXI4-Lite on the divided clock, 500 MHz, and its forwarded copy
[[timing.clock]]
name = ["cfg_clk", "cfg_clk_out"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

# core clock, 1,000 MHz
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# AXI4-Lite, 55% of the 500 MHz cycle
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.10]
output_ns = [0.0, 1.10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# input and output lanes, adjacent neighbours, 40% of the cycle
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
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

# outline: the 850 MHz grade's die
[[goal]]
figure = "die_area_um2"
max = 60500
