#!/usr/bin/env python3
import hashlib
import json
import sys
from pathlib import Path

# Usage: signed_layout.py REPORT LAYOUT_FILE...
# Each layout file must be the one that the sign-off run of REPORT read, by its recorded sha256, so that the views
# and the run's parasitics describe the same layout. The run's verdict is printed.
report_file, layouts = Path(sys.argv[1]), sys.argv[2:]
try:
    report = json.loads(report_file.read_text())
    verdict, inputs = report["verdict"], report["inputs"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"signed layout: no verdict and inputs in {report_file}: {error}")

faults = 0
for layout in layouts:
    if layout not in inputs:
        print(f"signed layout: {layout} is not among the inputs of {report_file}")
        faults += 1
        continue
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    if digest != inputs[layout]:
        print(f"signed layout: {layout} is not the file that {report_file} judged")
        faults += 1
if faults:
    sys.exit(1)
print(f"signed layout: {' '.join(layouts)} judged {verdict} in {report_file}")
