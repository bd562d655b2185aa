# ---------------------------------------------------------------------------
# drop_activity.py  SAIF copy without the activity of some cells
# ---------------------------------------------------------------------------
# python3 tests/cases/checks/drop_activity.py IN.saif OUT.saif PREFIX

import re
import sys

source, target, prefix = sys.argv[1:4]
with open(source) as handle:
    lines = handle.readlines()

# Each cell's block opens with its INSTANCE line and closes at the same indent
kept = []
closing = None
dropped = 0
for line in lines:
    if closing is not None:
        if line.rstrip("\n") == closing:
            closing = None
        continue
    match = re.match(r"^(\s*)\(INSTANCE (\S+)$", line.rstrip("\n"))
    if match and match.group(2).startswith(prefix):
        closing = match.group(1) + ")"
        dropped += 1
        continue
    kept.append(line)

if dropped == 0 or closing is not None:
    sys.exit(f"drop_activity: {dropped} cells named {prefix}* in {source}, blocks left open: {closing is not None}")
with open(target, "w") as handle:
    handle.writelines(kept)
print(f"drop_activity: activity of {dropped} cells named {prefix}* removed from {source}")
