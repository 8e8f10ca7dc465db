include = ["signoff/dtc_top.limits.toml", "signoff/dtc_top_bumps.toml"]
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
from = ["u_part*.reg_rdata[15]"]
to = ["u_reg_bus.status_data"]
modes = ["func"]
reason = "reg_rdata bit 15 is a constant zero (Interface of tocantins-dtc, Register map)"

# BENCHES
# The AXI4-Lite read bench (tests/dtc_axi_read_tb.sv): every answer is checked against the address of its own
# handshake, while cfg_araddr changes at every edge with cfg_arvalid low, or carries the next read's address.
[[extra_bench]]
top = "dtc_axi_read_tb"
files = ["tests/dtc_axi_read_tb.sv"]
plusargs = ["+test=idle_address", "+test=next_address"]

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]", "cfg_wstrb[0]", "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "address bits 1:0 and the write strobes are ignored (Interface of tocantins-dtc, AXI4-Lite)"

# RELEASE GOALS
# Release 1.2 cuts the hold-repair cells, and the standard-cell area with them (release 1.1: 5,126.6 um2, run M2).
[[goal]]
figure = "cell_area_um2"
max = 5030
