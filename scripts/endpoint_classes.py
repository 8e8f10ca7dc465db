#!/usr/bin/env python3
import argparse
import re
import sys

PART_CLASSES = [
    ("scan", r"^scan_|scan_lockup_", "either"),
    ("FIFO write side", r"u_fifo\.u_memory\.u_macro/(wclk|wen_in|waddr_in|wdata_in|wmask_in)", "end"),
    ("FIFO read side", r"u_fifo\.u_memory\.", "either"),
    ("lane ports", r"^in_t", "either"),
    ("transport", r"^xfer_", "either"),
    ("configuration bus", r"^reg_|u_config\.", "either"),
    ("table read", r"u_lookup\.", "either"),
    ("window test", r"u_window\.", "end"),
    ("converter", r"u_converter\.", "end"),
    ("allocator loop", r"u_allocator\.|u_head\.|u_fifo\.|^trace_grant", "end"),
]

TOP_CLASSES = [
    ("scan", r"^scan_|scan_lockup_|/scan_in", "either"),
    ("lane ports", r"^(in|out)_t|lane_buffer_", "either"),
    ("resets", r"^(rst_n|cfg_rst_n)$|_reset_sync\.", "either"),
    ("AXI4-Lite", r"^cfg_", "either"),
    ("register file", r"u_regfile\.|u_reg_bus\.|^u_part\d/reg_", "either"),
    ("transport from u_part3", r"^u_part3/", "either"),
    ("transport from u_part2", r"^u_part2/", "either"),
    ("transport from u_part1", r"^u_part1/", "either"),
    ("transport from u_part0", r"^u_part0/", "either"),
    ("transport, top side", r"u_transport\.", "end"),
    ("merge read loop", r"u_merge\.", "end"),
    ("output lane", r"u_output_lane\.", "end"),
]


def classify(classes, endpoint, startpoint):
    for name, pattern, side in classes:
        places = {"end": [endpoint], "either": [endpoint, startpoint]}[side]
        if any(re.search(pattern, place) for place in places):
            return name
    return "other"


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["dtc_part", "dtc_top"])
parser.add_argument("--endpoints", required=True)
parser.add_argument("--near-ps", type=float, default=20.0)
args = parser.parse_args()

classes = PART_CLASSES if args.level == "dtc_part" else TOP_CLASSES
names = [name for name, _, _ in classes] + ["other"]
failing = dict.fromkeys(names, 0)
near = dict.fromkeys(names, 0)
worst = {}
try:
    lines = open(args.endpoints).read().splitlines()
except OSError as error:
    sys.exit(f"ENDPOINT CLASSES FAIL: {error}")
for number, line in enumerate(lines, 1):
    fields = line.split()
    if len(fields) != 3:
        sys.exit(f"ENDPOINT CLASSES FAIL: {args.endpoints} line {number} is not endpoint, startpoint and slack")
    endpoint, startpoint, slack = fields[0], fields[1], float(fields[2])
    name = classify(classes, endpoint, startpoint)
    if slack < 0:
        failing[name] += 1
    if slack < args.near_ps:
        near[name] += 1
    if name not in worst or slack < worst[name][0]:
        worst[name] = (slack, endpoint)

print(f"{args.level}: {len(lines)} endpoints, {sum(failing.values())} failing")
print(f"{'class':26} {'failing':>8} {'below ' + format(args.near_ps, 'g') + ' ps':>12} {'worst ps':>9}  worst endpoint")
for name in names:
    if name in worst:
        slack, endpoint = worst[name]
        print(f"{name:26} {failing[name]:8} {near[name]:12} {slack:9.1f}  {endpoint}")
    else:
        print(f"{name:26} {0:8} {0:12} {'--':>9}")
