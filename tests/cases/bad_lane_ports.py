"""Spoils a lane port of each level: the top's in_tdata[0] is wired to the wrong partition, and the partition's
in_tdata[40] also meets the A pin of an AND gate beside its buffer."""
import re
import sys

top_in, top_out, part_in, part_out = sys.argv[1:5]

with open(top_in) as handle:
    text = handle.read()
text, count = re.subn(r"(- in_tdata\[0\] \( PIN in_tdata\[0\] \) )\( u_part0 in_tdata\[0\] \)",
                      r"\1( u_part1 in_tdata[0] )", text, count=1)
if count != 1:
    sys.exit("no net in_tdata[0] on u_part0 in " + top_in)
with open(top_out, "w") as handle:
    handle.write(text)

with open(part_in) as handle:
    text = handle.read()
gate = re.search(r"^\s+- (\S+) AND2x2_ASAP7_75t_\w+ ", text, re.MULTILINE)
if gate is None:
    sys.exit("no AND2x2 in " + part_in)
text, count = re.subn(r"(- in_tdata\[40\] \( PIN in_tdata\[40\] \) \( \S+ \S+ \))",
                      r"\1 ( " + gate.group(1).replace("\\", "\\\\") + " A )", text, count=1)
if count != 1:
    sys.exit("no net in_tdata[40] in " + part_in)
with open(part_out, "w") as handle:
    handle.write(text)
