#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

# The kit ships RVT models alone. The other flavors share their logic, so each RVT module is written again under
# the LVT and SLVT names. The same primitives stand in several of the kit's files and are kept once.
FLAVORS = ("R", "L", "SL")
PHYSICAL = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)


def write(output):
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        raise SystemExit(f"cell_models: expected five RVT model files in {folder}, found {len(sources)}")

    primitives = {}
    modules = {}
    for source in sources:
        text = source.read_text()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name, match.group(0))
    if not modules:
        raise SystemExit("cell_models: no cell module was read")

    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += primitives.values()
    for flavor in FLAVORS:
        for name, body in modules.items():
            lines.append(body.replace(name, name[: -len("R")] + flavor, 1))
        for cell in PHYSICAL:
            lines.append(f"module {cell}_ASAP7_75t_{flavor};\nendmodule")
    lines.append("`endcelldefine")
    Path(output).write_text("\n\n".join(lines) + "\n")
    print(f"cell_models: {len(modules)} cells in {len(FLAVORS)} flavors, {len(primitives)} primitives")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_models.py OUTPUT")
    write(sys.argv[1])


if __name__ == "__main__":
    main()
