#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The drivers of trace_grant[0] and trace_grant[1] trade their output nets, as if the allocator's lanes were
# crossed at the port.
source, target = sys.argv[1:3]
text = Path(source).read_text()
connection = re.compile(r"(\.\w+\()trace_grant\[([01])\](\))")
text, swapped = connection.subn(lambda match: f"{match.group(1)}trace_grant[{1 - int(match.group(2))}]{match.group(3)}", text)
if swapped != 2:
    sys.exit(f"swap_grant_bits: {swapped} connections to trace_grant[0] and [1] in {source}, expected 2")
Path(target).write_text(text)
print("swap_grant_bits: trace_grant[0] and trace_grant[1] swapped")
