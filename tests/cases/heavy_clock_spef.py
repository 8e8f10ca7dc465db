#!/usr/bin/env python3
import re
import sys

# Every net of the clock tree (clk itself, the tree builder's clknet nets and the scripted tree's clock nets) gets
# twenty times its capacitance, as a tree built with far too little drive would show.
FACTOR = 20.0
source, target = sys.argv[1:3]
names = {}
heavy = False
nets = 0
section = None
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        fields = line.split()
        if fields and fields[0].startswith("*") and fields[0][1:].isdigit() and section is None and len(fields) == 2:
            names.setdefault(fields[0], fields[1])
        if fields[:1] == ["*D_NET"]:
            section = "net"
            heavy = re.fullmatch(r"clk|clknet_\S+|clock_\S+", names.get(fields[1], fields[1])) is not None
            if heavy:
                nets += 1
                line = f"*D_NET {fields[1]} {float(fields[2]) * FACTOR:g}\n"
        elif fields[:1] in (["*CAP"], ["*RES"], ["*CONN"], ["*END"]):
            section = fields[0] if fields[0] != "*END" else "net"
        elif heavy and section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * FACTOR:g}"
            line = " ".join(fields) + "\n"
        out.write(line)
if nets == 0:
    sys.exit(f"heavy_clock_spef: no clock net in {source}")
print(f"heavy_clock_spef: {nets} clock nets carry {FACTOR:g} times their capacitance")
