# deliberate test bug: complements the gate that drives one TAP next-state bit, for make tap-reset-proof-fault
#   python3 tests/faults/tap_next_state_gate.py NETLIST BIT OUT.v
# The driver of u_tap.next_state[BIT] is swapped for the cell with the
# complementary function and the same pins, so Test-Logic-Reset no longer
# holds itself with TMS high.
import re
import sys

COMPLEMENT = {
    "OAI21x1": "OA21x2", "OA21x2": "OAI21x1", "AOI21x1": "AO21x1", "AO21x1": "AOI21x1",
    "AND2x2": "NAND2x1", "NAND2x1": "AND2x2", "OR2x2": "NOR2x1", "NOR2x1": "OR2x2",
    "INVx1": "BUFx2", "BUFx2": "INVx1", "XOR2x1": "XNOR2x1", "XNOR2x1": "XOR2x1",
    "AO22x1": "AOI22x1", "AOI22x1": "AO22x1", "OA22x2": "OAI22x1", "OAI22x1": "OA22x2",
    "AO221x1": "AOI221x1", "AOI221x1": "AO221x1", "OA211x2": "OAI211xp5", "OAI211xp5": "OA211x2",
}

netlist, bit, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
text = open(netlist).read()

# the instance whose Y drives the next-state bit
output = re.search(r"\.Y\(\\u_tap\.next_state\[" + str(bit) + r"\] \)", text)
if not output:
    raise SystemExit(f"no driver of u_tap.next_state[{bit}] in {netlist}")
start = text.rindex(";", 0, output.start()) + 1
header = re.match(r"\s*(\w+?)_ASAP7_75t_(\w+)\s", text[start:])
if not header or header.group(1) not in COMPLEMENT:
    raise SystemExit(f"the driver of u_tap.next_state[{bit}] is {header.group(1) if header else 'unknown'}, "
                     "which has no complement in the table")
swapped = f"{COMPLEMENT[header.group(1)]}_ASAP7_75t_{header.group(2)}"
text = text[:start] + text[start:].replace(header.group(0).strip(), swapped, 1)
open(target, "w").write(text)
print(f"u_tap.next_state[{bit}]: {header.group(1)} replaced by {COMPLEMENT[header.group(1)]}")
