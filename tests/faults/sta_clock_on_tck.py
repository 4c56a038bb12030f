# deliberate test bug: moves the clock pin of one core flop of the top onto jtag_tck, past the clock controller
#   python3 tests/faults/sta_clock_on_tck.py IN.v OUT.v
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_netlist_edit import get_pin, set_pin  # noqa: E402

source, target = sys.argv[1:]
text = open(source).read()

# Take the first scan flop of the MBIST sequencer.
match = re.search(r"(?m)^\s*SDF[HL]x\d_ASAP7_75t_\w+\s+\\?(u_mbist_sequencer\.\S+)\s*\(", text)
if not match:
    raise SystemExit(f"no scan flop of u_mbist_sequencer in {source}")
name = match.group(1)
clock = get_pin(text, name, "CLK")
text = set_pin(text, name, "CLK", "jtag_tck")
open(target, "w").write(text)
print(f"moved {name}/CLK from {clock} to jtag_tck")
