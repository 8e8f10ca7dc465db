# tocantins-dtc input partition, 1,000 MHz grade: the specification's limits
# The grade keeps the 850 MHz grade's outline, layers, uncertainties, scan clock and drop; the register-file
# power that the statement of work assumes at 850 MHz is scaled with the clock.
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000

[limits]
ir_drop_pct = 1.0              # partition share of the 3% static drop; the top holds 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_32x46 = 0.47, fakeregfile_64x64 = 1.18 }   # 0.4 and 1.0 mW times 1000/850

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

# outline: the 850 MHz grade's partition outline
[[goal]]
figure = "die_area_um2"
min = 9300
max = 9600
