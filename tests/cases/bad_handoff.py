#!/usr/bin/env python3
import json
import re
import shutil
import sys
from pathlib import Path

# A copy of a partition's views with the FF Liberty emptied, the LEF pin scan_en renamed to scan_enable and the TT
# Liberty pin reg_wr renamed to reg_write. The large views are linked, not copied. A copy of a sign-off report
# gets another digest for one layout file.
source, target = (Path(name) for name in sys.argv[1:3])
report, bad_report, layout = sys.argv[3:6]
shutil.rmtree(target, ignore_errors=True)
target.mkdir(parents=True)
for view in source.iterdir():
    if view.suffix in (".gds", ".spef", ".v"):
        (target / view.name).symlink_to(view.resolve())
    else:
        shutil.copyfile(view, target / view.name)

(target / "dtc_part_FF.lib").write_text("")

lef = target / "dtc_part.lef"
text, renamed = re.subn(r"^(\s*(?:PIN|END) )scan_en$", r"\1scan_enable", lef.read_text(), flags=re.M)
if renamed != 2:
    sys.exit(f"bad_handoff: {renamed} lines of the pin scan_en in {lef}, expected 2")
lef.write_text(text)

liberty = target / "dtc_part_TT.lib"
text, renamed = re.subn(r'^(\s*pin\()"?reg_wr"?\)', r'\1"reg_write")', liberty.read_text(), flags=re.M)
if renamed != 1:
    sys.exit(f"bad_handoff: {renamed} groups of the pin reg_wr in {liberty}, expected 1")
liberty.write_text(text)
record = json.loads(Path(report).read_text())
if layout not in record.get("inputs", {}):
    sys.exit(f"bad_handoff: {layout} is not among the inputs of {report}")
record["inputs"][layout] = "0" * 64
Path(bad_report).write_text(json.dumps(record))
print(f"bad_handoff: {target} with an empty FF Liberty, LEF pin scan_enable and TT Liberty pin reg_write")
print(f"bad_handoff: {bad_report} with another digest for {layout}")
