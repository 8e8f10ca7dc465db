#!/usr/bin/env python3
"""Groups a clock trace (scripts/clock_trace.tcl) by tree level and prints the earliest and latest registers."""
import argparse
import statistics
import sys


def read_trace(path):
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 3:
                sys.exit(f"{path}:{number}: unparsed line")
            chain = []
            for cell in fields[3:]:
                parts = cell.split(":")
                if len(parts) != 5:
                    sys.exit(f"{path}:{number}: unparsed tree cell {cell}")
                name, master, place, arrival, length = parts
                chain.append({"name": name, "master": master, "place": place, "arrival": float(arrival),
                              "length": float(length)})
            pins.append({"pin": fields[0], "arrival": float(fields[1]), "place": fields[2], "chain": chain})
    if not pins:
        sys.exit(f"{path}: no clock pins")
    return pins


def short(master):
    return master.replace("_ASAP7_75t_L", "").replace("_ASAP7_75t_R", "")


def level_name(chain, depth):
    if depth >= len(chain):
        return "-"
    return chain[depth]["name"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("--count", type=int, default=15)
    args = parser.parse_args()
    pins = read_trace(args.trace)
    registers = [pin for pin in pins if "u_macro/" not in pin["pin"]]
    arrivals = sorted(pin["arrival"] for pin in registers)
    median = statistics.median(arrivals)
    print(f"{len(registers)} registers: earliest {arrivals[0]:.1f}, median {median:.1f}, latest {arrivals[-1]:.1f}, "
          f"skew {arrivals[-1] - arrivals[0]:.1f} ps")
    percentiles = [arrivals[int(len(arrivals) * share)] for share in (0.01, 0.05, 0.5, 0.95, 0.99)]
    print("percentiles 1/5/50/95/99: " + " ".join(f"{value:.1f}" for value in percentiles))

    depths = {}
    for pin in registers:
        depths.setdefault(len(pin["chain"]), []).append(pin["arrival"])
    for depth, values in sorted(depths.items()):
        print(f"depth {depth}: {len(values)} registers, {min(values):.1f} to {max(values):.1f} ps")

    # Leaves and the cells above them, with the registers they clock.
    leaves = {}
    for pin in registers:
        leaf = pin["chain"][-1]
        entry = leaves.setdefault(leaf["name"], {"leaf": leaf, "chain": pin["chain"], "arrivals": []})
        entry["arrivals"].append(pin["arrival"])
    ranked = sorted(leaves.values(), key=lambda entry: min(entry["arrivals"]))
    print(f"\n{len(leaves)} leaves; earliest and latest by their registers")
    header = f"{'leaf':34} {'master':9} {'n':>3} {'wire':>6} {'min':>6} {'max':>6}  above"
    for title, group in (("earliest", ranked[:args.count]),
                         ("latest", sorted(ranked, key=lambda entry: -max(entry["arrivals"]))[:args.count])):
        print(f"-- {title}\n{header}")
        for entry in group:
            leaf = entry["leaf"]
            above = " > ".join(f"{cell['name']}({short(cell['master'])},{cell['arrival']:.0f},{cell['length']:.0f}um)"
                               for cell in entry["chain"][:-1])
            print(f"{leaf['name'][:34]:34} {short(leaf['master']):9} {len(entry['arrivals']):3d} {leaf['length']:6.1f} "
                  f"{min(entry['arrivals']):6.1f} {max(entry['arrivals']):6.1f}  {above}")

    # Spread inside each leaf, and among the leaves' medians under each cell of the level above.
    inside = sorted(max(entry["arrivals"]) - min(entry["arrivals"]) for entry in leaves.values())
    print(f"\nspread inside a leaf: median {statistics.median(inside):.1f}, largest {inside[-1]:.1f} ps")
    for depth in range(1, max(len(pin["chain"]) for pin in registers)):
        groups = {}
        for pin in registers:
            if depth < len(pin["chain"]):
                groups.setdefault(pin["chain"][depth - 1]["name"], []).append(pin["arrival"])
        medians = sorted(statistics.median(values) for values in groups.values())
        print(f"level {depth}: {len(groups)} cells, medians of their registers from {medians[0]:.1f} to "
              f"{medians[-1]:.1f} ps")

    macros = [pin for pin in pins if "u_macro/" in pin["pin"]]
    if macros:
        print(f"\nregister file clock pins against the registers' median {median:.1f} ps")
        for pin in sorted(macros, key=lambda pin: pin["pin"]):
            chain = " > ".join(f"{cell['name']}({short(cell['master'])},{cell['arrival']:.0f},{cell['length']:.0f}um)"
                               for cell in pin["chain"])
            print(f"{pin['pin']:48} {median - pin['arrival']:6.1f} ahead  {chain}")


if __name__ == "__main__":
    main()
