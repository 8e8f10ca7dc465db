#!/usr/bin/env python3
import sys

# The first hold line of a sign-off timing table loses its slack, endpoint and startpoint, as if the table had been
# written only in part; the closing 'end' line stays.
source, target = sys.argv[1:3]
cut = None
with open(source) as table, open(target, "w") as out:
    for number, line in enumerate(table, start=1):
        if cut is None and line.startswith("slack\tmin\thold\t"):
            line = "\t".join(line.split("\t")[:4]) + "\n"
            cut = number
        out.write(line)
if cut is None:
    sys.exit(f"{source}: no hold line to cut")
print(f"{target}: line {cut} cut after its fourth field")
