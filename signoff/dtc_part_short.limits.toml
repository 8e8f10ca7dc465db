# tocantins-dtc input partition, short outline: the specification's limits
# The derivative keeps the 850 MHz grade's netlist, clock, layers, uncertainties, scan clock and drop on a wider,
# shorter partition.
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000

[limits]
ir_drop_pct = 1.0              # partition share of the 3% static drop; the top holds 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_32x46 = 0.4, fakeregfile_64x64 = 1.0 }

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

# outline: the frozen netlist, scan flops counted, and the macros at 52% utilization, with the core margin of a
# wider, shorter partition
[[goal]]
figure = "die_area_um2"
min = 9300
max = 9700
