#!/usr/bin/env python3
import argparse
import re
import sys


def fail(text):
    print(f"ECO CHANGES FAIL: {text}")
    sys.exit(1)


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"no layout {path} ({error.strerror})")
    return text


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def components(text, path):
    cells = {}
    for entry in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS", path), re.M | re.S):
        name, master, rest = entry.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            fail(f"{path}: {name} is not placed")
        cells[name] = (master, place.group(2), place.group(3), place.group(4))
    if not cells:
        fail(f"{path} holds no component")
    return cells


def wiring(body):
    nets = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?);", body, re.M | re.S):
        name, rest = entry.groups()
        routed = rest.find("+ ROUTED")
        nets[name] = " ".join(rest[routed:].split()) if routed >= 0 else ""
    return nets


# INPUTS
parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--base", required=True, help="final DEF of the base")
parser.add_argument("--eco", required=True, help="final DEF of the revision")
parser.add_argument("--limit", type=int, required=True, help="cells that may be added or moved")
args = parser.parse_args()

base_text = read_def(args.base)
eco_text = read_def(args.eco)
base_cells = components(base_text, args.base)
eco_cells = components(eco_text, args.eco)


def is_fill(master):
    return master.startswith("FILLER")


# CELLS
# A cell that keeps its name but not its master counts as added, and fill counts like any other cell.
added = [name for name, cell in eco_cells.items() if name not in base_cells or base_cells[name][0] != cell[0]]
moved = [name for name, cell in eco_cells.items()
         if name in base_cells and base_cells[name][0] == cell[0] and base_cells[name][1:] != cell[1:]]
removed = [name for name in base_cells if name not in eco_cells]


def split(names, cells):
    fill = sum(1 for name in names if is_fill(cells[name][0]))
    return f"{len(names) - fill} logic, {fill} fill"


print(f"FIGURE {args.level} cells_added {len(added)} ({split(added, eco_cells)})")
print(f"FIGURE {args.level} cells_moved {len(moved)} ({split(moved, eco_cells)})")
print(f"FIGURE {args.level} cells_removed {len(removed)} ({split(removed, base_cells)}, not judged)")
changed = len(added) + len(moved)
print(f"FIGURE {args.level} cells_added_and_moved {changed} cells (limit at most {args.limit})")
moved_logic = sorted(name for name in moved if not is_fill(eco_cells[name][0]))
for name in moved_logic[:20]:
    print(f"moved: {name} from {' '.join(base_cells[name][1:])} to {' '.join(eco_cells[name][1:])}")
if len(moved_logic) > 20:
    print(f"moved: {len(moved_logic) - 20} more logic cells")

# WIRING
# Signal nets are counted for the record. The supply wiring is frozen, so every statement of it must stay.
base_nets = wiring(section(base_text, "NETS", args.base))
eco_nets = wiring(section(eco_text, "NETS", args.eco))
rerouted = [name for name, wires in eco_nets.items() if base_nets.get(name) != wires]
print(f"FIGURE {args.level} nets_rerouted {len(rerouted)} (new nets included, not judged)")
base_supply = wiring(section(base_text, "SPECIALNETS", args.base))
eco_supply = wiring(section(eco_text, "SPECIALNETS", args.eco))
supply_changed = sorted(name for name in set(base_supply) | set(eco_supply) if base_supply.get(name) != eco_supply.get(name))
print(f"FIGURE {args.level} supply_nets_changed {len(supply_changed)} nets (limit 0)")

# VERDICT
failures = []
if changed > args.limit:
    failures.append(f"{changed} cells added and moved, over the limit of {args.limit}")
if supply_changed:
    failures.append(f"supply wiring changed on {', '.join(supply_changed)}")
for text in failures:
    print(f"ECO CHANGES FAIL: {text}")
if failures:
    sys.exit(1)
print(f"ECO CHANGES PASS: {args.level}")
