import re
import sys

source, target, stretch = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not die:
    sys.exit("no DIEAREA in %s" % source)
left, bottom, right, top = (int(value) for value in die.groups())
top = bottom + round((top - bottom) * stretch)
text = text[:die.start()] + "DIEAREA ( %d %d ) ( %d %d )" % (left, bottom, right, top) + text[die.end():]
open(target, "w").write(text)
