# deliberate test bug: complements the gate that drives one pin, for the -fault targets of the gate-level checks
#   python3 tests/faults/complement_gate.py NETLIST INSTANCE_PATTERN PIN OUT.v
# The cell whose output drives pin PIN of the one instance whose name (without
# the escape) matches INSTANCE_PATTERN is swapped for the cell with the
# complementary function and the same pins.
import re
import sys

COMPLEMENT = {
    "OAI21x1": "OA21x2", "OA21x2": "OAI21x1", "AOI21x1": "AO21x1", "AO21x1": "AOI21x1",
    "AOI21xp5": "AO21x1", "AOI21xp33": "AO21x1", "OAI21xp5": "OA21x2", "OAI21xp33": "OA21x2",
    "AND2x2": "NAND2x1", "NAND2x1": "AND2x2", "NAND2xp5": "AND2x2", "NAND2xp33": "AND2x2",
    "OR2x2": "NOR2x1", "NOR2x1": "OR2x2", "NOR2xp33": "OR2x2", "NOR2xp67": "OR2x2",
    "AND3x1": "NAND3xp33", "NAND3xp33": "AND3x1", "OR3x1": "NOR3xp33", "NOR3xp33": "OR3x1",
    "INVx1": "BUFx2", "INVx2": "BUFx2", "INVxp67": "BUFx2", "INVxp33": "BUFx2",
    "BUFx2": "INVx1", "BUFx3": "INVx2", "BUFx4": "INVx3", "BUFx4f": "INVx3", "HB1xp67": "INVx1",
    "XOR2x1": "XNOR2x1", "XNOR2x1": "XOR2x1", "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2",
    "XOR2xp5": "XNOR2xp5", "XNOR2xp5": "XOR2xp5",
    "AO22x1": "AOI22x1", "AOI22x1": "AO22x1", "AOI22xp5": "AO22x1", "AOI22xp33": "AO22x1",
    "OA22x2": "OAI22x1", "OAI22x1": "OA22x2", "OAI22xp5": "OA22x2", "OAI22xp33": "OA22x2",
    "AO221x1": "AOI221x1", "AOI221x1": "AO221x1", "AOI221xp5": "AO221x1",
    "OA211x2": "OAI211xp5", "OAI211xp5": "OA211x2",
}

netlist, pattern, pin, target = sys.argv[1:]
text = open(netlist).read()

# the instance and the net on its pin
matches = [match for match in re.finditer(r"(?m)^\s*\w+\s+(\\\S+\s|\w+)\s*\(", text)
           if re.fullmatch(pattern, match.group(1).strip().lstrip("\\"))]
if len(matches) != 1:
    raise SystemExit(f"{len(matches)} instances of {netlist} match {pattern}, expected one")
instance = matches[0].group(1).strip().lstrip("\\")
start = matches[0].start()
end = text.index(");", start)
found = re.search(r"\." + pin + r"\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)", text[start:end])
if not found:
    raise SystemExit(f"{instance} has no connected pin {pin}")
net = found.group(1)

# the cell whose Y drives that net
output = re.search(r"\.Y\(" + re.escape(net.strip()) + (r" \)" if net.startswith("\\") else r"\)"), text)
if not output:
    raise SystemExit(f"no cell output drives {net.strip()}")
cell_start = text.rindex(";", 0, output.start()) + 1
header = re.match(r"\s*(\w+?)_ASAP7_75t_(\w+)\s+(\S+)", text[cell_start:])
if not header or header.group(1) not in COMPLEMENT:
    raise SystemExit(f"{net.strip()} is driven by {header.group(1) if header else 'an unknown cell'}, "
                     "which has no complement in the table")
swapped = f"{COMPLEMENT[header.group(1)]}_ASAP7_75t_{header.group(2)}"
text = text[:cell_start] + text[cell_start:].replace(f"{header.group(1)}_ASAP7_75t_{header.group(2)}", swapped, 1)
open(target, "w").write(text)
print(f"{instance}.{pin} on {net.strip()}: driver {header.group(3)} changed from {header.group(1)} to "
      f"{COMPLEMENT[header.group(1)]}")
