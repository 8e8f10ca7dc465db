#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulate  # noqa: E402

CHAINS = 8
LINE = re.compile(r"^chain (\d+): (\d+) flops, lockup((?:, \S+)*)\s*$")


def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"no chain list {path}")
    chains = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}: cannot read '{line}'")
        stages = [stage for stage in match.group(3).split(", ") if stage]
        chains[int(match.group(1))] = (int(match.group(2)), stages)
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# A top chain is its own flops, then each partition's chain of the same number, then the tail flop by its pin.
# Lockup latches are open while the clock is low and add no stage.
def chain_lengths(chains, partition_chains):
    lengths = []
    for chain in range(CHAINS):
        flops, stages = chains[chain]
        length = flops
        for stage in stages:
            if re.fullmatch(r"u_part\d+", stage):
                if partition_chains is None:
                    raise ValueError(f"chain {chain} runs through {stage}, and no partition chain list was given")
                length += partition_chains[chain][0]
            else:
                length += 1
        lengths.append(length)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["dtc_part", "dtc_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--part-netlist")
    parser.add_argument("--part-chains")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    sources = list(options.macros)
    try:
        partition_chains = None
        if options.level == "dtc_top":
            if not options.part_netlist or not options.part_chains:
                raise ValueError("the top needs the partition's netlist and chain list")
            partition_chains = read_chains(options.part_chains)
            sources.append(options.part_netlist)
        lengths = chain_lengths(read_chains(options.chains), partition_chains)
    except ValueError as problem:
        print(f"scan_flush: {problem}")
        sys.exit(1)
    sources += [options.netlist, options.bench]

    print(f"scan_flush: {options.level} chain lengths " + " ".join(str(length) for length in lengths))
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    defines = ["SCAN_TOP"] if options.level == "dtc_top" else []
    if not simulate.run(options.work, "scan_flush_tb", "SCAN PASS", sources, plusargs, defines):
        print(f"scan_flush: FAIL on {options.netlist}")
        sys.exit(1)
    print(f"scan_flush: every chain of {options.netlist} shifts through its full length")


if __name__ == "__main__":
    main()
