import re
import sys

# Usage: macro_lef.py KIT_LEF OUT_LEF CLEARANCE
# Writes a copy of a register file's LEF whose M4 supply straps stop CLEARANCE um short of both side edges. The
# signal pins of fakeregfile_128x64 sit at its side edge, 0.024 um from the straps' ends, inside the M4 corner
# spacing of 0.04 um, so every wire into one of them breaks that rule. Its smaller siblings keep 0.096 um.
kit_lef, out_lef, clearance = sys.argv[1], sys.argv[2], float(sys.argv[3])

lines = open(kit_lef).read().split("\n")
width = None
pin = None
layer = None
trimmed = 0
result = []
for line in lines:
    size = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
    if size:
        width = float(size.group(1))
    start = re.match(r"\s*PIN\s+(\S+)", line)
    if start:
        pin = start.group(1)
    if re.match(r"\s*END\s+", line) and pin and line.split()[-1] == pin:
        pin = None
    found = re.match(r"\s*LAYER\s+(\S+)", line)
    if found:
        layer = found.group(1)
    rect = re.match(r"(\s*)RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", line)
    if rect and pin in ("VDD", "VSS") and layer == "M4":
        x0, y0, x1, y1 = (float(rect.group(index)) for index in range(2, 6))
        if x0 < clearance and x1 > width - clearance:
            line = "%sRECT %.3f %.3f %.3f %.3f ;" % (rect.group(1), clearance, y0, width - clearance, y1)
            trimmed += 1
    result.append(line)

open(out_lef, "w").write("\n".join(result))
print("macro_lef: %d supply straps trimmed to %.3f um from the edges in %s" % (trimmed, clearance, out_lef))
