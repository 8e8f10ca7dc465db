#!/usr/bin/env python3
import re
import sys

# The net on u_part0's clock pin gets a new name throughout the top's netlist, so the top's SPEF names a net that
# the netlist no longer has.
source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

instance = re.search(r"\bdtc_part u_part0 \((.*?)\);", text, re.S)
pin = instance and re.search(r"\.clk\(([A-Za-z_][\w$]*)\)", instance.group(1))
if not pin:
    sys.exit(f"{source}: no plain net on u_part0's clk pin")
net = pin.group(1)
text, count = re.subn(rf"(?<![\w$\\]){re.escape(net)}(?![\w$\[])", net + "_renamed", text)
with open(target, "w") as handle:
    handle.write(text)
print(f"{target}: {net} renamed in {count} places")
