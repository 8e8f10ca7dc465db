#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The revision's layout with 400 more logic cells one site east and the first VDD strap moved one site too, so that
# the count passes the limit and the supply wiring differs from the base.
source, target = sys.argv[1:3]
text = Path(source).read_text()
site = 54
logic = re.compile(r"(^\s*- (?!FILLER)\S+ (?!FILLER)\S+ \+ SOURCE \w+ \+ PLACED \( )(-?\d+)( -?\d+ \))", re.M)
text, moved = logic.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + site}{match.group(3)}", text, count=400)
strap = re.compile(r"(^\s*- VDD .*?\+ ROUTED \S+ \d+ \+ SHAPE \w+ \( )(-?\d+)", re.M | re.S)
text, shifted = strap.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + site}", text, count=1)
if moved != 400 or not shifted:
    sys.exit(f"spread_eco_cells: {moved} cells moved and {shifted} straps shifted in {source}")
Path(target).write_text(text)
print("spread_eco_cells: 400 logic cells and one VDD strap moved one site east")
