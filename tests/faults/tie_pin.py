# deliberate test bug: ties one pin low, for make mbist-faults-fault
#   python3 tests/faults/tie_pin.py NETLIST INSTANCE_PATTERN PIN OUT.v
# The pin of the one instance whose name (without the escape) matches
# INSTANCE_PATTERN is moved to the output of a tie-low cell of the netlist.
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_netlist_edit import get_pin, set_pin

netlist, pattern, pin, target = sys.argv[1:]
text = open(netlist).read()

names = [match.group(1).strip().lstrip("\\") for match in re.finditer(r"(?m)^\s*\w+\s+(\\\S+\s|\w+)\s*\(", text)]
chosen = [name for name in names if re.fullmatch(pattern, name)]
if len(chosen) != 1:
    raise SystemExit(f"{len(chosen)} instances of {netlist} match {pattern}, expected one")
tie = re.search(r"TIELO\w*\s+(\\\S+\s|\w+)\s*\(\s*\.L\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)", text)
if not tie:
    raise SystemExit(f"{netlist} has no tie-low cell")
before = get_pin(text, chosen[0], pin)
text = set_pin(text, chosen[0], pin, tie.group(2).strip())
open(target, "w").write(text)
print(f"{chosen[0]}.{pin} moved from {before} to the tie-low net {tie.group(2).strip()}")
