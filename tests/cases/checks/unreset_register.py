# ---------------------------------------------------------------------------
# unreset_register.py  RTL copy with one register's reset removed
# ---------------------------------------------------------------------------
# python3 tests/cases/checks/unreset_register.py IN.v OUT.v REGISTER

import re
import sys

source, target, register = sys.argv[1:4]
with open(source) as handle:
    lines = handle.readlines()

# The register's assignment of a constant in the reset branch is dropped, so
# the flip-flop keeps its power-up value through reset.
pattern = re.compile(rf"^\s*{re.escape(register)}\s*<=\s*\d*'[bdh]0+\s*;")
found = [index for index, line in enumerate(lines) if pattern.match(line)]
if len(found) != 1:
    sys.exit(f"unreset_register: {len(found)} reset assignments of {register} in {source}, one expected")
del lines[found[0]]
with open(target, "w") as handle:
    handle.writelines(lines)
print(f"unreset_register: reset of {register} removed from line {found[0] + 1} of {source}")
