include = "signoff/dtc_part_short.limits.toml"
design = "designs/dtc_part_eco.json"

[files]
synth = "build/short/dtc_part_eco/synth.v"
def = "build/short/dtc_part_eco/final.def"
gds = "build/short/dtc_part_eco/final.gds"

# FROZEN
# The revision is an ECO on the base partition's routed layout. Register files, pins, the clock tree and the outline
# stay, and no cell of the base moves. The supply grid shares every layer with signal wires, which the layer
# comparison counts too, so make check-eco-changes compares the supply wiring alone.
[frozen]
start = "build/short/dtc_part/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# REVISION GOALS
# At most 400 cells of the partition may be added or moved (statement of work, ECO).
[[goal]]
figure = "cells_added_and_moved"
value = "cells_added + cells_moved"
max = 400

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dtc_part.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dtc_part.sdc"]
vars = { MODE = "shift" }

# PORT BUDGETS
# Derived from the top's budgets and the transport distances in the floorplan notes of the plan.
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.588, 0.808]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [50.0, 52.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis, the chains are stitched by location after global placement, and the RTL drives scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends each scan chain where it leaves the partition"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
    "in_tdata[0]", "in_tdata[1]", "in_tdata[2]", "in_tdata[3]", "in_tdata[4]", "in_tdata[5]", "in_tdata[6]", "in_tdata[7]",
    "in_tdata[8]", "in_tdata[9]", "in_tdata[10]", "in_tdata[11]", "in_tdata[12]", "in_tdata[13]", "in_tdata[14]", "in_tdata[15]",
    "in_tdata[16]", "in_tdata[17]", "in_tdata[18]", "in_tdata[19]", "in_tdata[20]", "in_tdata[21]", "in_tdata[22]", "in_tdata[23]",
    "in_tdata[24]", "in_tdata[25]", "in_tdata[26]", "in_tdata[27]", "in_tdata[28]", "in_tdata[29]", "in_tdata[64]", "in_tdata[65]",
    "in_tdata[66]", "in_tdata[67]", "in_tdata[68]", "in_tdata[69]", "in_tdata[70]", "in_tdata[71]", "in_tdata[72]", "in_tdata[73]",
    "in_tdata[74]", "in_tdata[75]", "in_tdata[76]", "in_tdata[77]", "in_tdata[78]", "in_tdata[79]", "in_tdata[80]", "in_tdata[81]",
    "in_tdata[82]", "in_tdata[83]", "in_tdata[84]", "in_tdata[85]", "in_tdata[86]", "in_tdata[87]", "in_tdata[88]", "in_tdata[89]",
    "in_tdata[90]", "in_tdata[91]", "in_tdata[92]", "in_tdata[93]", "in_tdata[128]", "in_tdata[129]", "in_tdata[130]", "in_tdata[131]",
    "in_tdata[132]", "in_tdata[133]", "in_tdata[134]", "in_tdata[135]", "in_tdata[136]", "in_tdata[137]", "in_tdata[138]", "in_tdata[139]",
    "in_tdata[140]", "in_tdata[141]", "in_tdata[142]", "in_tdata[143]", "in_tdata[144]", "in_tdata[145]", "in_tdata[146]", "in_tdata[147]",
    "in_tdata[148]", "in_tdata[149]", "in_tdata[150]", "in_tdata[151]", "in_tdata[152]", "in_tdata[153]", "in_tdata[154]", "in_tdata[155]",
    "in_tdata[156]", "in_tdata[157]", "in_tdata[192]", "in_tdata[193]", "in_tdata[194]", "in_tdata[195]", "in_tdata[196]", "in_tdata[197]",
    "in_tdata[198]", "in_tdata[199]", "in_tdata[200]", "in_tdata[201]", "in_tdata[202]", "in_tdata[203]", "in_tdata[204]", "in_tdata[205]",
    "in_tdata[206]", "in_tdata[207]", "in_tdata[208]", "in_tdata[209]", "in_tdata[210]", "in_tdata[211]", "in_tdata[212]", "in_tdata[213]",
    "in_tdata[214]", "in_tdata[215]", "in_tdata[216]", "in_tdata[217]", "in_tdata[218]", "in_tdata[219]", "in_tdata[220]", "in_tdata[221]",
]
reason = "bits 29:0 of every input beat are ignored (Interface of tocantins-dtc, Input lanes)"

[[allow]]
what = "constant_output"
names = [
    "reg_rdata[15]", "xfer_data[0]", "xfer_data[1]", "xfer_data[2]", "xfer_data[53]", "xfer_data[54]", "xfer_data[64]", "xfer_data[65]",
    "xfer_data[66]", "xfer_data[117]", "xfer_data[118]", "xfer_data[128]", "xfer_data[129]", "xfer_data[130]", "xfer_data[181]", "xfer_data[182]",
    "xfer_data[192]", "xfer_data[193]", "xfer_data[194]", "xfer_data[245]", "xfer_data[246]",
]
reason = "bits 2:0 and 54:53 of a partition's stub word and bit 15 of the lane status are zero (Interface of tocantins-dtc, Output lanes, Allocator and Register map)"

[[allow]]
what = "unread_input"
names = ["reg_addr[7]"]
reason = "no space of the configuration bus decodes address bit 7 (Interface of tocantins-dtc, Configuration bus)"
