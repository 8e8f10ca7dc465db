import re
import sys

# EXCERPTS
# Each configuration's part of a make signoff log, from its signoff run command to its verdict, headed by the run's
# name and origin, into runs/signoff_<configuration>.txt.
log_path, run_line, out_dir = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(log_path).read().splitlines()
written = 0
for index, line in enumerate(lines):
    match = re.match(r"signoff run signoff/(\w+)\.toml ", line)
    if not match:
        continue
    name = match.group(1)
    for end in range(index + 1, len(lines)):
        if lines[end].startswith("SIGNOFF ") and name in lines[end]:
            break
    else:
        sys.exit(f"signoff_excerpts: no verdict for {name} in {log_path}")
    with open(f"{out_dir}/signoff_{name}.txt", "w") as out:
        out.write(line + "\n" + run_line + "\n\n" + "\n".join(lines[index + 1:end + 1]) + "\n")
    written += 1
if written == 0:
    sys.exit(f"signoff_excerpts: no signoff run in {log_path}")
print(f"signoff_excerpts: {written} excerpts")
