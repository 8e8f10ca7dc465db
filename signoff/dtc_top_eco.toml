include = "signoff/dtc_top.limits.toml"
design = "designs/dtc_top_eco.json"

# The top's netlist is the base one, since the revision changes the top only through the partition's views.
[files]
synth = "build/dtc_top/synth.v"
def = "build/dtc_top_eco/final.def"
gds = "build/dtc_top_eco/final.gds"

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
lef = "build/dtc_part_eco/views/dtc_part.lef"
gds = "build/dtc_part_eco/final.gds"
lib = { slow = "build/dtc_part_eco/views/dtc_part_SS.lib", typical = "build/dtc_part_eco/views/dtc_part_TT.lib", fast = "build/dtc_part_eco/views/dtc_part_FF.lib" }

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
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis, the chains are stitched by location after global placement through the partitions, and the RTL drives scan_out low and ties the partitions' scan_in low, which they read only with scan_en high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends the top's own segment of each chain where it enters the first partition"

# POWER
# Bumps stand on a 50 um pitch for each rail, in three columns, with VDD and VSS rows alternating 25 um apart. Each
# feeds the M9 straps of its rail under its 16 um pad, at three points along each strap.
[power]
sources.VDD = [
    ["M9", 7.08, 17.0], ["M9", 7.08, 25.0], ["M9", 7.08, 33.0], ["M9", 13.08, 17.0], ["M9", 13.08, 25.0], ["M9", 13.08, 33.0],
    ["M9", 55.08, 17.0], ["M9", 55.08, 25.0], ["M9", 55.08, 33.0], ["M9", 61.08, 17.0], ["M9", 61.08, 25.0], ["M9", 61.08, 33.0],
    ["M9", 103.08, 17.0], ["M9", 103.08, 25.0], ["M9", 103.08, 33.0], ["M9", 109.08, 17.0], ["M9", 109.08, 25.0], ["M9", 109.08, 33.0],
    ["M9", 7.08, 67.0], ["M9", 7.08, 75.0], ["M9", 7.08, 83.0], ["M9", 13.08, 67.0], ["M9", 13.08, 75.0], ["M9", 13.08, 83.0],
    ["M9", 55.08, 67.0], ["M9", 55.08, 75.0], ["M9", 55.08, 83.0], ["M9", 61.08, 67.0], ["M9", 61.08, 75.0], ["M9", 61.08, 83.0],
    ["M9", 103.08, 67.0], ["M9", 103.08, 75.0], ["M9", 103.08, 83.0], ["M9", 109.08, 67.0], ["M9", 109.08, 75.0], ["M9", 109.08, 83.0],
    ["M9", 7.08, 117.0], ["M9", 7.08, 125.0], ["M9", 7.08, 133.0], ["M9", 13.08, 117.0], ["M9", 13.08, 125.0], ["M9", 13.08, 133.0],
    ["M9", 55.08, 117.0], ["M9", 55.08, 125.0], ["M9", 55.08, 133.0], ["M9", 61.08, 117.0], ["M9", 61.08, 125.0], ["M9", 61.08, 133.0],
    ["M9", 103.08, 117.0], ["M9", 103.08, 125.0], ["M9", 103.08, 133.0], ["M9", 109.08, 117.0], ["M9", 109.08, 125.0], ["M9", 109.08, 133.0],
    ["M9", 7.08, 167.0], ["M9", 7.08, 175.0], ["M9", 7.08, 183.0], ["M9", 13.08, 167.0], ["M9", 13.08, 175.0], ["M9", 13.08, 183.0],
    ["M9", 55.08, 167.0], ["M9", 55.08, 175.0], ["M9", 55.08, 183.0], ["M9", 61.08, 167.0], ["M9", 61.08, 175.0], ["M9", 61.08, 183.0],
    ["M9", 103.08, 167.0], ["M9", 103.08, 175.0], ["M9", 103.08, 183.0], ["M9", 109.08, 167.0], ["M9", 109.08, 175.0], ["M9", 109.08, 183.0],
    ["M9", 7.08, 217.0], ["M9", 7.08, 225.0], ["M9", 7.08, 233.0], ["M9", 13.08, 217.0], ["M9", 13.08, 225.0], ["M9", 13.08, 233.0],
    ["M9", 55.08, 217.0], ["M9", 55.08, 225.0], ["M9", 55.08, 233.0], ["M9", 61.08, 217.0], ["M9", 61.08, 225.0], ["M9", 61.08, 233.0],
    ["M9", 103.08, 217.0], ["M9", 103.08, 225.0], ["M9", 103.08, 233.0], ["M9", 109.08, 217.0], ["M9", 109.08, 225.0], ["M9", 109.08, 233.0],
    ["M9", 7.08, 267.0], ["M9", 7.08, 275.0], ["M9", 7.08, 283.0], ["M9", 13.08, 267.0], ["M9", 13.08, 275.0], ["M9", 13.08, 283.0],
    ["M9", 55.08, 267.0], ["M9", 55.08, 275.0], ["M9", 55.08, 283.0], ["M9", 61.08, 267.0], ["M9", 61.08, 275.0], ["M9", 61.08, 283.0],
    ["M9", 103.08, 267.0], ["M9", 103.08, 275.0], ["M9", 103.08, 283.0], ["M9", 109.08, 267.0], ["M9", 109.08, 275.0], ["M9", 109.08, 283.0],
    ["M9", 7.08, 317.0], ["M9", 7.08, 325.0], ["M9", 7.08, 333.0], ["M9", 13.08, 317.0], ["M9", 13.08, 325.0], ["M9", 13.08, 333.0],
    ["M9", 55.08, 317.0], ["M9", 55.08, 325.0], ["M9", 55.08, 333.0], ["M9", 61.08, 317.0], ["M9", 61.08, 325.0], ["M9", 61.08, 333.0],
    ["M9", 103.08, 317.0], ["M9", 103.08, 325.0], ["M9", 103.08, 333.0], ["M9", 109.08, 317.0], ["M9", 109.08, 325.0], ["M9", 109.08, 333.0],
    ["M9", 7.08, 367.0], ["M9", 7.08, 375.0], ["M9", 7.08, 383.0], ["M9", 13.08, 367.0], ["M9", 13.08, 375.0], ["M9", 13.08, 383.0],
    ["M9", 55.08, 367.0], ["M9", 55.08, 375.0], ["M9", 55.08, 383.0], ["M9", 61.08, 367.0], ["M9", 61.08, 375.0], ["M9", 61.08, 383.0],
    ["M9", 103.08, 367.0], ["M9", 103.08, 375.0], ["M9", 103.08, 383.0], ["M9", 109.08, 367.0], ["M9", 109.08, 375.0], ["M9", 109.08, 383.0],
    ["M9", 7.08, 417.0], ["M9", 7.08, 425.0], ["M9", 7.08, 433.0], ["M9", 13.08, 417.0], ["M9", 13.08, 425.0], ["M9", 13.08, 433.0],
    ["M9", 55.08, 417.0], ["M9", 55.08, 425.0], ["M9", 55.08, 433.0], ["M9", 61.08, 417.0], ["M9", 61.08, 425.0], ["M9", 61.08, 433.0],
    ["M9", 103.08, 417.0], ["M9", 103.08, 425.0], ["M9", 103.08, 433.0], ["M9", 109.08, 417.0], ["M9", 109.08, 425.0], ["M9", 109.08, 433.0],
]
sources.VSS = [
    ["M9", 4.08, 42.0], ["M9", 4.08, 50.0], ["M9", 4.08, 58.0], ["M9", 10.08, 42.0], ["M9", 10.08, 50.0], ["M9", 10.08, 58.0],
    ["M9", 16.08, 42.0], ["M9", 16.08, 50.0], ["M9", 16.08, 58.0], ["M9", 52.08, 42.0], ["M9", 52.08, 50.0], ["M9", 52.08, 58.0],
    ["M9", 58.08, 42.0], ["M9", 58.08, 50.0], ["M9", 58.08, 58.0], ["M9", 64.08, 42.0], ["M9", 64.08, 50.0], ["M9", 64.08, 58.0],
    ["M9", 100.08, 42.0], ["M9", 100.08, 50.0], ["M9", 100.08, 58.0], ["M9", 106.08, 42.0], ["M9", 106.08, 50.0], ["M9", 106.08, 58.0],
    ["M9", 112.08, 42.0], ["M9", 112.08, 50.0], ["M9", 112.08, 58.0], ["M9", 4.08, 92.0], ["M9", 4.08, 100.0], ["M9", 4.08, 108.0],
    ["M9", 10.08, 92.0], ["M9", 10.08, 100.0], ["M9", 10.08, 108.0], ["M9", 16.08, 92.0], ["M9", 16.08, 100.0], ["M9", 16.08, 108.0],
    ["M9", 52.08, 92.0], ["M9", 52.08, 100.0], ["M9", 52.08, 108.0], ["M9", 58.08, 92.0], ["M9", 58.08, 100.0], ["M9", 58.08, 108.0],
    ["M9", 64.08, 92.0], ["M9", 64.08, 100.0], ["M9", 64.08, 108.0], ["M9", 100.08, 92.0], ["M9", 100.08, 100.0], ["M9", 100.08, 108.0],
    ["M9", 106.08, 92.0], ["M9", 106.08, 100.0], ["M9", 106.08, 108.0], ["M9", 112.08, 92.0], ["M9", 112.08, 100.0], ["M9", 112.08, 108.0],
    ["M9", 4.08, 142.0], ["M9", 4.08, 150.0], ["M9", 4.08, 158.0], ["M9", 10.08, 142.0], ["M9", 10.08, 150.0], ["M9", 10.08, 158.0],
    ["M9", 16.08, 142.0], ["M9", 16.08, 150.0], ["M9", 16.08, 158.0], ["M9", 52.08, 142.0], ["M9", 52.08, 150.0], ["M9", 52.08, 158.0],
    ["M9", 58.08, 142.0], ["M9", 58.08, 150.0], ["M9", 58.08, 158.0], ["M9", 64.08, 142.0], ["M9", 64.08, 150.0], ["M9", 64.08, 158.0],
    ["M9", 100.08, 142.0], ["M9", 100.08, 150.0], ["M9", 100.08, 158.0], ["M9", 106.08, 142.0], ["M9", 106.08, 150.0], ["M9", 106.08, 158.0],
    ["M9", 112.08, 142.0], ["M9", 112.08, 150.0], ["M9", 112.08, 158.0], ["M9", 4.08, 192.0], ["M9", 4.08, 200.0], ["M9", 4.08, 208.0],
    ["M9", 10.08, 192.0], ["M9", 10.08, 200.0], ["M9", 10.08, 208.0], ["M9", 16.08, 192.0], ["M9", 16.08, 200.0], ["M9", 16.08, 208.0],
    ["M9", 52.08, 192.0], ["M9", 52.08, 200.0], ["M9", 52.08, 208.0], ["M9", 58.08, 192.0], ["M9", 58.08, 200.0], ["M9", 58.08, 208.0],
    ["M9", 64.08, 192.0], ["M9", 64.08, 200.0], ["M9", 64.08, 208.0], ["M9", 100.08, 192.0], ["M9", 100.08, 200.0], ["M9", 100.08, 208.0],
    ["M9", 106.08, 192.0], ["M9", 106.08, 200.0], ["M9", 106.08, 208.0], ["M9", 112.08, 192.0], ["M9", 112.08, 200.0], ["M9", 112.08, 208.0],
    ["M9", 4.08, 242.0], ["M9", 4.08, 250.0], ["M9", 4.08, 258.0], ["M9", 10.08, 242.0], ["M9", 10.08, 250.0], ["M9", 10.08, 258.0],
    ["M9", 16.08, 242.0], ["M9", 16.08, 250.0], ["M9", 16.08, 258.0], ["M9", 52.08, 242.0], ["M9", 52.08, 250.0], ["M9", 52.08, 258.0],
    ["M9", 58.08, 242.0], ["M9", 58.08, 250.0], ["M9", 58.08, 258.0], ["M9", 64.08, 242.0], ["M9", 64.08, 250.0], ["M9", 64.08, 258.0],
    ["M9", 100.08, 242.0], ["M9", 100.08, 250.0], ["M9", 100.08, 258.0], ["M9", 106.08, 242.0], ["M9", 106.08, 250.0], ["M9", 106.08, 258.0],
    ["M9", 112.08, 242.0], ["M9", 112.08, 250.0], ["M9", 112.08, 258.0], ["M9", 4.08, 292.0], ["M9", 4.08, 300.0], ["M9", 4.08, 308.0],
    ["M9", 10.08, 292.0], ["M9", 10.08, 300.0], ["M9", 10.08, 308.0], ["M9", 16.08, 292.0], ["M9", 16.08, 300.0], ["M9", 16.08, 308.0],
    ["M9", 52.08, 292.0], ["M9", 52.08, 300.0], ["M9", 52.08, 308.0], ["M9", 58.08, 292.0], ["M9", 58.08, 300.0], ["M9", 58.08, 308.0],
    ["M9", 64.08, 292.0], ["M9", 64.08, 300.0], ["M9", 64.08, 308.0], ["M9", 100.08, 292.0], ["M9", 100.08, 300.0], ["M9", 100.08, 308.0],
    ["M9", 106.08, 292.0], ["M9", 106.08, 300.0], ["M9", 106.08, 308.0], ["M9", 112.08, 292.0], ["M9", 112.08, 300.0], ["M9", 112.08, 308.0],
    ["M9", 4.08, 342.0], ["M9", 4.08, 350.0], ["M9", 4.08, 358.0], ["M9", 10.08, 342.0], ["M9", 10.08, 350.0], ["M9", 10.08, 358.0],
    ["M9", 16.08, 342.0], ["M9", 16.08, 350.0], ["M9", 16.08, 358.0], ["M9", 52.08, 342.0], ["M9", 52.08, 350.0], ["M9", 52.08, 358.0],
    ["M9", 58.08, 342.0], ["M9", 58.08, 350.0], ["M9", 58.08, 358.0], ["M9", 64.08, 342.0], ["M9", 64.08, 350.0], ["M9", 64.08, 358.0],
    ["M9", 100.08, 342.0], ["M9", 100.08, 350.0], ["M9", 100.08, 358.0], ["M9", 106.08, 342.0], ["M9", 106.08, 350.0], ["M9", 106.08, 358.0],
    ["M9", 112.08, 342.0], ["M9", 112.08, 350.0], ["M9", 112.08, 358.0], ["M9", 4.08, 392.0], ["M9", 4.08, 400.0], ["M9", 4.08, 408.0],
    ["M9", 10.08, 392.0], ["M9", 10.08, 400.0], ["M9", 10.08, 408.0], ["M9", 16.08, 392.0], ["M9", 16.08, 400.0], ["M9", 16.08, 408.0],
    ["M9", 52.08, 392.0], ["M9", 52.08, 400.0], ["M9", 52.08, 408.0], ["M9", 58.08, 392.0], ["M9", 58.08, 400.0], ["M9", 58.08, 408.0],
    ["M9", 64.08, 392.0], ["M9", 64.08, 400.0], ["M9", 64.08, 408.0], ["M9", 100.08, 392.0], ["M9", 100.08, 400.0], ["M9", 100.08, 408.0],
    ["M9", 106.08, 392.0], ["M9", 106.08, 400.0], ["M9", 106.08, 408.0], ["M9", 112.08, 392.0], ["M9", 112.08, 400.0], ["M9", 112.08, 408.0],
    ["M9", 4.08, 442.0], ["M9", 4.08, 450.0], ["M9", 4.08, 458.0], ["M9", 10.08, 442.0], ["M9", 10.08, 450.0], ["M9", 10.08, 458.0],
    ["M9", 16.08, 442.0], ["M9", 16.08, 450.0], ["M9", 16.08, 458.0], ["M9", 52.08, 442.0], ["M9", 52.08, 450.0], ["M9", 52.08, 458.0],
    ["M9", 58.08, 442.0], ["M9", 58.08, 450.0], ["M9", 58.08, 458.0], ["M9", 64.08, 442.0], ["M9", 64.08, 450.0], ["M9", 64.08, 458.0],
    ["M9", 100.08, 442.0], ["M9", 100.08, 450.0], ["M9", 100.08, 458.0], ["M9", 106.08, 442.0], ["M9", 106.08, 450.0], ["M9", 106.08, 458.0],
    ["M9", 112.08, 442.0], ["M9", 112.08, 450.0], ["M9", 112.08, 458.0],
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]", "cfg_wstrb[0]", "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "address bits 1:0 and the write strobes are ignored (Interface of tocantins-dtc, AXI4-Lite)"
