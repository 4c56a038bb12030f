# deliberate test bug: moves five flops of slice chain 1 into chain 0, so that the chains differ by more than 2%
#   python3 tests/faults/sta_chain_extra_flops.py IN.v CHAINS.txt OUT.v
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_netlist_edit import chain_listing, get_pin, set_pin  # noqa: E402

source, report, target = sys.argv[1:]
text = open(source).read()
chains = chain_listing(report)
moved = chains[1][100:105]
after = chains[1][105]
host = chains[0][51]

# Close chain 1 over the gap, then open chain 0 before its flop 52 and put the five flops in.
gap_input = get_pin(text, moved[0], "SI")
segment_output = get_pin(text, after, "SI")
host_input = get_pin(text, host, "SI")
text = set_pin(text, after, "SI", gap_input)
text = set_pin(text, moved[0], "SI", host_input)
text = set_pin(text, host, "SI", segment_output)
open(target, "w").write(text)
print(f"moved flops 101 to 105 of chain 1 ({moved[0]} to {moved[-1]}) before flop 52 of chain 0 ({host})")
