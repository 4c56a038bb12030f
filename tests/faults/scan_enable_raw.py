# deliberate test bug: drives every SE pin straight from the scan_en port, for make scan-enable-gate-fault
#   python3 tests/faults/scan_enable_raw.py NETLIST GATE OUT.v
# The gate GATE, which qualifies scan_en with test mode, is swapped for a
# buffer from its input that comes from the scan_en port, so its output net
# and every SE pin behind it follow the port again.
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_netlist_edit import instance_span

PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)")

netlist, gate, target = sys.argv[1:]
text = open(netlist).read()
start, end = instance_span(text, gate)
master = re.match(r"\s*(\S+)", text[start:end]).group(1)
pins = {pin: net.strip() for pin, net in PIN.findall(text[start:end])}
if "Y" not in pins:
    raise SystemExit(f"{gate} ({master}) has no output Y")


# the input port that drives the net through buffers, if any
def origin(net):
    for _ in range(64):
        if re.search(r"(?m)^\s*input\s+(?:wire\s+)?" + re.escape(net) + r"\s*;", text):
            return net
        found = re.search(r"\.Y\(" + re.escape(net) + (r" \)" if net.startswith("\\") else r"\)"), text)
        if not found:
            return None
        cell_start = text.rindex(";", 0, found.start()) + 1
        cell = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\(", text[cell_start:])
        if not cell or not re.match(r"(BUF|HB)\w*_ASAP7", cell.group(1)):
            return None
        source = re.search(r"\.A\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)", text[cell_start:found.end()])
        if not source:
            return None
        net = source.group(1).strip()
    return None


inputs = [pin for pin in pins if pin != "Y" and origin(pins[pin]) == "scan_en"]
if len(inputs) != 1:
    raise SystemExit(f"{len(inputs)} inputs of {gate} ({master}) come from the port scan_en, expected one")
name = re.match(r"\s*\S+\s+(\\\S+\s|\S+)", text[start:end]).group(1)
written = {pin: net + " " if net.startswith("\\") else net for pin, net in pins.items()}
buffer = f" BUFx2_ASAP7_75t_R {name.strip()} (.A({written[inputs[0]]}),\n    .Y({written['Y']}));"
text = text[:start] + buffer + text[end:]
open(target, "w").write(text)
print(f"{gate}: {master} replaced by BUFx2_ASAP7_75t_R from {inputs[0]} ({pins[inputs[0]]}), which comes from "
      f"the port scan_en, to {pins['Y']}")
