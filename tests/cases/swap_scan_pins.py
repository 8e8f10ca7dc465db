#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SCAN_INPUT = re.compile(r"(\n\s*SDFHx\w+\s+(\S+)\s*\((?:[^;]*?))\.SI\(([^()]*)\)", re.S)

source, target = sys.argv[1:3]
text = Path(source).read_text()
flops = list(SCAN_INPUT.finditer(text))
if len(flops) < 4:
    sys.exit(f"swap_scan_pins: {len(flops)} scan flops in {source}")
first = flops[len(flops) // 4]
second = flops[3 * len(flops) // 4]
if first.group(3) == second.group(3):
    sys.exit("swap_scan_pins: both flops share a scan input")

pieces = [
    text[: first.start(3)], second.group(3),
    text[first.end(3) : second.start(3)], first.group(3),
    text[second.end(3) :],
]
Path(target).write_text("".join(pieces))
print(f"swap_scan_pins: SI of {first.group(2)} ({first.group(3)}) and {second.group(2)} ({second.group(3)}) swapped")
