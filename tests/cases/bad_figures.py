#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Every standard cell of the top goes to its SLVT twin, and u_part0 moves 5 um north, which widens the channel
# below it past the limit.
source, target = sys.argv[1:3]
text = Path(source).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
text, swapped = re.subn(r"(_ASAP7_75t_)(R|L)\b", r"\1SL", text)
placement = re.compile(r"(^\s*- u_part0 dtc_part\b.*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.M | re.S)
text, moved = placement.subn(lambda match: f"{match.group(1)}{match.group(2)} {int(match.group(3)) + 5 * units}{match.group(4)}", text, count=1)
if not swapped or not moved:
    sys.exit(f"bad_figures: {swapped} cells swapped and {moved} partitions moved in {source}")
Path(target).write_text(text)
print(f"bad_figures: {swapped} cells on SLVT, u_part0 moved 5 um north")
