# ---------------------------------------------------------------------------
# counter_saturation.py  Event counter copy with another saturation value
# ---------------------------------------------------------------------------
# python3 tests/cases/checks/counter_saturation.py IN.v OUT.v

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Where the counter would pass 16'hffff, the copy loads 16'hfffe, so the two
# part only after 65,536 events without a clear.
pattern = re.compile(r"16'hffff\b", re.IGNORECASE)
count = len(pattern.findall(text))
if count == 0:
    sys.exit(f"counter_saturation: no saturation value 16'hffff in {source}")
with open(target, "w") as handle:
    handle.write(pattern.sub("16'hfffe", text))
print(f"counter_saturation: {count} saturation value(s) of {source} set to 16'hfffe in {target}")
