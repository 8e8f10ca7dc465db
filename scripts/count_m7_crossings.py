import re
import sys

top_def, tech_lef, partition_lef, instance = sys.argv[1:5]
text = open(top_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
place = re.search(r"- %s dtc_part \+ \w+ \( (\d+) (\d+) \)" % re.escape(instance), text)
if place is None:
    sys.exit("no placed %s in %s" % (instance, top_def))
left, bottom = int(place.group(1)), int(place.group(2))

lef = open(tech_lef).read()
macro = re.search(r"MACRO dtc_part.*?SIZE ([\d.]+) BY ([\d.]+)", open(partition_lef).read(), re.S)
if macro is None:
    sys.exit("no size of dtc_part in " + partition_lef)
width, height = float(macro.group(1)), float(macro.group(2))
layer = lef[lef.index("LAYER M7"):]
pitch = float(re.search(r"PITCH ([\d.]+)", layer).group(1))
middle = bottom + int(height / 2 * units)

nets = text[text.index("\nNETS"):text.index("END NETS")]
right = left + int(width * units)
crossing = set()
beside = {"west": {}, "east": {}}
name = None
for line in nets.split("\n"):
    start = re.match(r"\s*- (\S+)", line)
    if start:
        name = start.group(1)
    for segment in re.finditer(r"(?:ROUTED|NEW) (M\d) \( (\d+) (\d+) (?:\d+ )?\) \( (\*|\d+) (\*|\d+)", line):
        metal, x_from, y_from, x_to, y_to = segment.groups()
        x_from, y_from = int(x_from), int(y_from)
        y_to = y_from if y_to == "*" else int(y_to)
        if x_to != "*" or not min(y_from, y_to) <= middle <= max(y_from, y_to):
            continue
        if left <= x_from <= right:
            if metal == "M7":
                crossing.add(name)
        else:
            side = "west" if x_from < left else "east"
            beside[side].setdefault(name, set()).add(metal)

tracks = int(width / pitch)
print("M7 over %s: %d signal nets cross its middle, %d tracks across its %.1f um (%.0f%%)"
      % (instance, len(crossing), tracks, width, 100.0 * len(crossing) / tracks))
for side, found in beside.items():
    layers = sorted({metal for metals in found.values() for metal in metals})
    print("%s of %s: %d signal nets cross its middle (%s)" % (side, instance, len(found), ", ".join(layers) or "none"))
