#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The first load of u_part0/scan_out[0] trades places with the D pin of a top scan flop, so the partition's scan
# output reaches a D pin. A second flop has its SE and D pins traded, so its scan enable comes from logic.
SCAN_OUTPUT = ("u_part0", "scan_out[0]")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

source, target = sys.argv[1:3]
text = Path(source).read_text()


def section(name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end:
        sys.exit(f"rewire_scan_out: no {name} section in {source}")
    return start.end(), end.start()


start, end = section("COMPONENTS")
masters = dict(re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M))
scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}

# Pins of each net, taken from the connections before the net's first property
start, end = section("NETS")
nets = []
for statement in re.finditer(r"^\s*- \S+(.*?);", text[start:end], re.M | re.S):
    head = statement.group(1).split("+", 1)[0]
    offset = start + statement.start(1)
    nets.append([(match.group(1), match.group(2), offset + match.start(), offset + match.end())
                 for match in CONNECTION.finditer(head)])

scan_net = next((net for net in nets if any(pin[:2] == SCAN_OUTPUT for pin in net)), None)
if scan_net is None:
    sys.exit(f"rewire_scan_out: no net on {'/'.join(SCAN_OUTPUT)} in {source}")
scan_load = next(pin for pin in scan_net if pin[:2] != SCAN_OUTPUT)
data_pins = {pin[0]: pin for net in nets for pin in net if pin[1] == "D" and pin[0] in scan_flops}
enable_pins = {pin[0]: pin for net in nets for pin in net if pin[1] == "SE" and pin[0] in scan_flops}
flops = sorted(set(data_pins) & set(enable_pins))
if len(flops) < 2:
    sys.exit(f"rewire_scan_out: {len(flops)} scan flops with D and SE on nets in {source}")
data_flop, enable_flop = flops[0], flops[len(flops) // 2]

swaps = [(scan_load, data_pins[data_flop]), (enable_pins[enable_flop], data_pins[enable_flop])]
edits = sorted([(first[2], first[3], f"( {second[0]} {second[1]} )") for first, second in swaps]
               + [(second[2], second[3], f"( {first[0]} {first[1]} )") for first, second in swaps])
pieces, position = [], 0
for begin, finish, replacement in edits:
    pieces += [text[position:begin], replacement]
    position = finish
pieces.append(text[position:])
Path(target).write_text("".join(pieces))
print(f"rewire_scan_out: {'/'.join(SCAN_OUTPUT)} now drives {data_flop}/D instead of {scan_load[0]}/{scan_load[1]};"
      f" {enable_flop}/SE and {enable_flop}/D traded")
