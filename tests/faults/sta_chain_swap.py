# deliberate test bug: swaps the scan inputs of flop 101 of slice chains 0 and 1, so that each chain ends at the other's scan_out
#   python3 tests/faults/sta_chain_swap.py IN.v CHAINS.txt OUT.v
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_netlist_edit import chain_listing, get_pin, set_pin  # noqa: E402

source, report, target = sys.argv[1:]
text = open(source).read()
chains = chain_listing(report)
first = chains[0][100]
second = chains[1][100]

# exchange the two SI nets
first_input = get_pin(text, first, "SI")
second_input = get_pin(text, second, "SI")
text = set_pin(text, first, "SI", second_input)
text = set_pin(text, second, "SI", first_input)
open(target, "w").write(text)
print(f"swapped SI of {first} (chain 0) and {second} (chain 1)")
