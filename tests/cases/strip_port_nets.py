#!/usr/bin/env python3
import sys

# Every net that reaches a port (*P in its connections) is left out, as if the partition's boundary nets had not
# been extracted.
source, target = sys.argv[1:3]
dropped = 0
kept = 0
net = None
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        if line.startswith("*D_NET "):
            net = [line]
            continue
        if net is None:
            out.write(line)
            continue
        net.append(line)
        if line.startswith("*END"):
            if any(entry.startswith("*P ") for entry in net):
                dropped += 1
            else:
                kept += 1
                out.writelines(net)
            net = None
if dropped == 0 or net is not None:
    sys.exit(f"{source}: no port net found, or the last net is not closed")
print(f"{target}: {dropped} port nets left out, {kept} nets kept")
