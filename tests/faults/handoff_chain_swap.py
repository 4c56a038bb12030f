# Deliberate test bug: a slice chain report with two flops swapped
#
#   python3 tests/faults/handoff_chain_swap.py GOOD_REPORT BAD_REPORT
# Swaps flops 5 and 6 of chain 0, so scripts/handoff/scan_chains.py must find
# the database's chain different from the report.

import re
import sys

good, bad = sys.argv[1:]
lines = open(good).read().splitlines(keepends=True)
start = next(index for index, line in enumerate(lines) if line.startswith("chain 0:"))
rows = {}
for index in range(start + 1, len(lines)):
    match = re.match(r"^\s+(\d+)\s+\S+\s+\S+\s+\S+\s*$", lines[index])
    if not match:
        break
    rows[int(match.group(1))] = index
if 5 not in rows or 6 not in rows:
    raise SystemExit("chain 0 of the report has fewer than six flops")
first, second = rows[5], rows[6]
name_first = lines[first].split()[-1]
name_second = lines[second].split()[-1]
lines[first] = lines[first].replace(name_first, name_second)
lines[second] = lines[second].replace(name_second, name_first)
open(bad, "w").write("".join(lines))
print(f"swapped {name_first} and {name_second} in chain 0")
