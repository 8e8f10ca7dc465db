include = "signoff/dtc_top.limits.toml"
design = "design.json"

[files]
synth = "build/dtc_top/synth.v"
def = "build/dtc_top/final.def"
gds = "build/dtc_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dtc_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dtc_top.sdc"]
vars = { MODE = "shift" }

# MACROS
# The layout takes a copy of the kit's view with the M4 supply straps 0.096 um short of the pin edge (see the Makefile).
[[macro]]
name = "fakeregfile_128x64"
lef = "build/dtc_top/macros/fakeregfile_128x64.lef"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# The partition is hardened once and placed four times.
[[macro]]
name = "dtc_part"
lef = "build/dtc_part/views/dtc_part.lef"
gds = "build/dtc_part/final.gds"
lib = { slow = "build/dtc_part/views/dtc_part_SS.lib", typical = "build/dtc_part/views/dtc_part_TT.lib", fast = "build/dtc_part/views/dtc_part_FF.lib" }

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass two-flop synchronizers on clk"

# Bit 15 of the lane status is tied low inside the partition, so its pin has no arc in the partition's timing view and
# reads as asynchronous here.
[[crossing]]
scheme = "static"
from = ["u_part*.reg_rdata"]
to = ["u_reg_bus.status_data"]
modes = ["func"]
reason = "reg_rdata bit 15 is a constant zero (Interface of tocantins-dtc, Register map)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "u_part*/scan_in*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis, the chains are stitched by location after global placement through the partitions, and the RTL drives scan_out low and ties the partitions' scan_in low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends the top's own segment of each chain where it enters the first partition"

# POWER
# Bumps stand on a 50 um pitch for each rail; each feeds its M9 strap over the 16 um of its pad.
[power]
sources.VDD = [
    ["M9", 7.28, 17.0], ["M9", 7.28, 25.0], ["M9", 7.28, 33.0], ["M9", 7.28, 67.0], ["M9", 7.28, 75.0], ["M9", 7.28, 83.0],
    ["M9", 7.28, 117.0], ["M9", 7.28, 125.0], ["M9", 7.28, 133.0], ["M9", 7.28, 167.0], ["M9", 7.28, 175.0], ["M9", 7.28, 183.0],
    ["M9", 7.28, 217.0], ["M9", 7.28, 225.0], ["M9", 7.28, 233.0], ["M9", 7.28, 267.0], ["M9", 7.28, 275.0], ["M9", 7.28, 283.0],
    ["M9", 7.28, 317.0], ["M9", 7.28, 325.0], ["M9", 7.28, 333.0], ["M9", 7.28, 367.0], ["M9", 7.28, 375.0], ["M9", 7.28, 383.0],
    ["M9", 7.28, 417.0], ["M9", 7.28, 425.0], ["M9", 7.28, 433.0], ["M9", 57.28, 17.0], ["M9", 57.28, 25.0], ["M9", 57.28, 33.0],
    ["M9", 57.28, 67.0], ["M9", 57.28, 75.0], ["M9", 57.28, 83.0], ["M9", 57.28, 117.0], ["M9", 57.28, 125.0], ["M9", 57.28, 133.0],
    ["M9", 57.28, 167.0], ["M9", 57.28, 175.0], ["M9", 57.28, 183.0], ["M9", 57.28, 217.0], ["M9", 57.28, 225.0], ["M9", 57.28, 233.0],
    ["M9", 57.28, 267.0], ["M9", 57.28, 275.0], ["M9", 57.28, 283.0], ["M9", 57.28, 317.0], ["M9", 57.28, 325.0], ["M9", 57.28, 333.0],
    ["M9", 57.28, 367.0], ["M9", 57.28, 375.0], ["M9", 57.28, 383.0], ["M9", 57.28, 417.0], ["M9", 57.28, 425.0], ["M9", 57.28, 433.0],
    ["M9", 107.28, 17.0], ["M9", 107.28, 25.0], ["M9", 107.28, 33.0], ["M9", 107.28, 67.0], ["M9", 107.28, 75.0], ["M9", 107.28, 83.0],
    ["M9", 107.28, 117.0], ["M9", 107.28, 125.0], ["M9", 107.28, 133.0], ["M9", 107.28, 167.0], ["M9", 107.28, 175.0], ["M9", 107.28, 183.0],
    ["M9", 107.28, 217.0], ["M9", 107.28, 225.0], ["M9", 107.28, 233.0], ["M9", 107.28, 267.0], ["M9", 107.28, 275.0], ["M9", 107.28, 283.0],
    ["M9", 107.28, 317.0], ["M9", 107.28, 325.0], ["M9", 107.28, 333.0], ["M9", 107.28, 367.0], ["M9", 107.28, 375.0], ["M9", 107.28, 383.0],
    ["M9", 107.28, 417.0], ["M9", 107.28, 425.0], ["M9", 107.28, 433.0],
]
sources.VSS = [
    ["M9", 29.08, 42.0], ["M9", 29.08, 50.0], ["M9", 29.08, 58.0], ["M9", 29.08, 92.0], ["M9", 29.08, 100.0], ["M9", 29.08, 108.0],
    ["M9", 29.08, 142.0], ["M9", 29.08, 150.0], ["M9", 29.08, 158.0], ["M9", 29.08, 192.0], ["M9", 29.08, 200.0], ["M9", 29.08, 208.0],
    ["M9", 29.08, 242.0], ["M9", 29.08, 250.0], ["M9", 29.08, 258.0], ["M9", 29.08, 292.0], ["M9", 29.08, 300.0], ["M9", 29.08, 308.0],
    ["M9", 29.08, 342.0], ["M9", 29.08, 350.0], ["M9", 29.08, 358.0], ["M9", 29.08, 392.0], ["M9", 29.08, 400.0], ["M9", 29.08, 408.0],
    ["M9", 29.08, 442.0], ["M9", 29.08, 450.0], ["M9", 29.08, 458.0], ["M9", 79.08, 42.0], ["M9", 79.08, 50.0], ["M9", 79.08, 58.0],
    ["M9", 79.08, 92.0], ["M9", 79.08, 100.0], ["M9", 79.08, 108.0], ["M9", 79.08, 142.0], ["M9", 79.08, 150.0], ["M9", 79.08, 158.0],
    ["M9", 79.08, 192.0], ["M9", 79.08, 200.0], ["M9", 79.08, 208.0], ["M9", 79.08, 242.0], ["M9", 79.08, 250.0], ["M9", 79.08, 258.0],
    ["M9", 79.08, 292.0], ["M9", 79.08, 300.0], ["M9", 79.08, 308.0], ["M9", 79.08, 342.0], ["M9", 79.08, 350.0], ["M9", 79.08, 358.0],
    ["M9", 79.08, 392.0], ["M9", 79.08, 400.0], ["M9", 79.08, 408.0], ["M9", 79.08, 442.0], ["M9", 79.08, 450.0], ["M9", 79.08, 458.0],
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]", "cfg_wstrb[0]", "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "address bits 1:0 and the write strobes are ignored (Interface of tocantins-dtc, AXI4-Lite)"
