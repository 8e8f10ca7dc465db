#!/usr/bin/env python3
import re
import sys
from collections import defaultdict


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"compare layers: no layout {path} ({error.strerror})")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        sys.exit(f"compare layers: {path} has no {name} section")
    return match.group(1)


def components(text, path):
    cells = {}
    for entry in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS", path), re.M | re.S):
        cells[entry.group(1)] = (entry.group(2), " ".join(entry.group(3).split()))
    return cells


# Each routing statement starts with its layer. A via statement ends in the via's name, which is counted on the via
# layer between the two metals, as the cut is.
def shapes_by_layer(text, path, name):
    layers = defaultdict(list)
    for entry in re.finditer(r"^\s*- (\S+)(.*?);", section(text, name, path), re.M | re.S):
        net, rest = entry.groups()
        routed = rest.find("+ ROUTED")
        if routed < 0:
            continue
        for statement in re.split(r"\+ ROUTED|\bNEW\b", rest[routed:]):
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            body = " ".join(words[1:])
            via = re.search(r"\)\s+(\S+)\s*$", body)
            if via and not via.group(1).startswith(("RECT", "(")):
                number = re.match(r"M(\d+)", layer)
                if number:
                    layers[f"V{number.group(1)}"].append((net, body))
                    continue
            layers[layer].append((net, body))
    return layers


start_path, final_path = sys.argv[1:3]
start_text = read(start_path)
final_text = read(final_path)

# CELLS
start_cells = components(start_text, start_path)
final_cells = components(final_text, final_path)
added = [name for name in final_cells if name not in start_cells]
removed = [name for name in start_cells if name not in final_cells]
changed = [name for name in final_cells if name in start_cells and final_cells[name] != start_cells[name]]
print(f"cells: {len(final_cells)} in the revision, {len(added)} added, {len(removed)} removed, "
      f"{len(changed)} moved or changed")

# WIRING
for name in ("NETS", "SPECIALNETS"):
    start = shapes_by_layer(start_text, start_path, name)
    final = shapes_by_layer(final_text, final_path, name)
    print(f"{name.lower()}:")
    print(f"  {'layer':6} {'shapes before':>14} {'shapes after':>13} {'nets changed':>13}")
    for layer in sorted(set(start) | set(final), key=lambda text: (text[0], int(re.sub(r'\D', '', text) or 0))):
        before = defaultdict(list)
        after = defaultdict(list)
        for net, body in start.get(layer, []):
            before[net].append(body)
        for net, body in final.get(layer, []):
            after[net].append(body)
        nets = [net for net in set(before) | set(after) if sorted(before[net]) != sorted(after[net])]
        print(f"  {layer:6} {len(start.get(layer, [])):14d} {len(final.get(layer, [])):13d} {len(nets):13d}")
