#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The first buffer that the scan_en port drives becomes an inverter of the same flavour, so every scan enable below
# it sees scan_en through one inverter more.
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

source, target = sys.argv[1:3]
text = Path(source).read_text()

nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if nets is None:
    sys.exit(f"invert_scan_enable: no NETS section in {source}")
port_net = None
for statement in re.finditer(r"^\s*- \S+(.*?);", nets.group(1), re.M | re.S):
    pins = CONNECTION.findall(statement.group(1).split("+", 1)[0])
    if ("PIN", "scan_en") in pins:
        port_net = pins
        break
if port_net is None:
    sys.exit(f"invert_scan_enable: no net on port scan_en in {source}")

loads = {instance for instance, pin in port_net if instance != "PIN" and pin == "A"}
component = None
for match in re.finditer(r"^(\s*- (\S+) )(BUFx\w+?_ASAP7_75t_(\w+))", text, re.M):
    if match.group(2) in loads:
        component = match
        break
if component is None:
    sys.exit(f"invert_scan_enable: the scan_en port drives no buffer in {source}")

inverter = f"INVx2_ASAP7_75t_{component.group(4)}"
Path(target).write_text(text[:component.start(3)] + inverter + text[component.end(3):])
print(f"invert_scan_enable: {component.group(2)} is now {inverter} instead of {component.group(3)}")
