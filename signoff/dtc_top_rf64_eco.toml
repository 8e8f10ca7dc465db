include = ["signoff/dtc_top_rf64.limits.toml", "signoff/dtc_top_rf64_bumps.toml"]
design = "designs/dtc_top_rf64_eco.json"

# The top's netlist is the base one, since the revision changes the top only through the partition's views.
[files]
synth = "build/rf64/dtc_top/synth.v"
def = "build/rf64/dtc_top_eco/final.def"
gds = "build/rf64/dtc_top_eco/final.gds"

# FROZEN
# The top's own layout is the base's, cell for cell and wire for wire. Only the partition's views change. The start
# is the base top as routed, before its fill, so the check sees the fill added and nothing else.
[frozen]
start = "build/rf64/dtc_top_eco/start.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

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
# The sixteen queue banks take the kit's view of the 64x64 register file unchanged, as the partitions' FIFOs do.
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
from = ["u_part*.reg_rdata[15]"]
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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]", "cfg_wstrb[0]", "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "address bits 1:0 and the write strobes are ignored (Interface of tocantins-dtc, AXI4-Lite)"
