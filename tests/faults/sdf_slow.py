# deliberate test bug: slows one timing arc or one wire in an SDF file, for the -fault target of the timed capture
#   python3 tests/faults/sdf_slow.py arc SDF INSTANCE FROM TO ADD_PS OUT.sdf
#   python3 tests/faults/sdf_slow.py wire SDF INSTANCE PIN ADD_PS OUT.sdf
# INSTANCE is a cell's name as OpenSTA writes it in the flat SDF, without the
# escapes (g_slice[0].u_slice/g_level[0].u_level.s1_walk[3]$_DFF_P_). An arc
# takes ADD_PS more on every IOPATH from FROM to TO of that cell, conditional
# or not; a wire takes it on every INTERCONNECT into pin PIN of that cell.
# Both rise and fall are slowed.
import re
import sys

kind, source = sys.argv[1:3]
if kind == "arc":
    instance, from_pin, to_pin, added, target = sys.argv[3:]
elif kind == "wire":
    instance, to_pin, added, target = sys.argv[3:]
else:
    raise SystemExit(f"the first argument is arc or wire, not {kind}")
added = float(added)
lines = open(source).read().splitlines()
if not any(line.strip() == "(TIMESCALE 1ps)" for line in lines[:20]):
    raise SystemExit(f"{source} does not give its delays in ps")


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def slower(values):
    return re.sub(r"\(([\d.:]*)\)", lambda match: "(" + "::".join(
        f"{float(number) + added:.3f}" if number else "" for number in match.group(1).split("::")) + ")", values)


changed = 0
if kind == "arc":
    # the cell, then its arcs up to the next cell
    cells = [row for row, line in enumerate(lines)
             if re.fullmatch(r"\s*\(INSTANCE\s+(\S+)\)", line) and unescape(line.split()[1][:-1]) == instance]
    if len(cells) != 1:
        raise SystemExit(f"{len(cells)} cells of {source} are named {instance}, expected one")
    row = cells[0] + 1
    while row < len(lines) and lines[row].strip() != "(CELL":
        match = re.match(r"(\s*\(IOPATH\s+)(\S+)\s+(\S+)(.*)$", lines[row])
        if match and match.group(2) == from_pin and match.group(3) == to_pin:
            lines[row] = f"{match.group(1)}{from_pin} {to_pin}" + slower(match.group(4))
            changed += 1
        row += 1
    what = f"IOPATH {from_pin} to {to_pin}"
else:
    # every wire that ends at the pin
    for row, line in enumerate(lines):
        match = re.match(r"(\s*\(INTERCONNECT\s+\S+\s+)(\S+)(.*)$", line)
        if match and unescape(match.group(2)) == f"{instance}/{to_pin}":
            lines[row] = match.group(1) + match.group(2) + slower(match.group(3))
            changed += 1
    what = f"INTERCONNECT into {to_pin}"
if not changed:
    raise SystemExit(f"{instance} has no {what}")
open(target, "w").write("\n".join(lines) + "\n")
print(f"{instance}: {changed} {what} slowed by {added:.0f} ps")
