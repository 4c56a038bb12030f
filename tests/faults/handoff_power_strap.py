# Deliberate test bug: a top whose VDD pins include a strap that is gone
#
# Run under OpenROAD's Python:
#   openroad -python -exit tests/faults/handoff_power_strap.py -- GOOD.odb BAD.odb
# Removes the wire of the first VDD strap on M9 and leaves its pin, so
# scripts/handoff/power.py must find a pin that is no strap.

import sys

import odb

good, bad = sys.argv[sys.argv.index("--") + 1:]
database = odb.dbDatabase.create()
odb.read_db(database, good)
block = database.getChip().getBlock()
net = block.findNet("VDD")
for swire in net.getSWires():
    wires = [wire for wire in swire.getWires() if not wire.isVia() and wire.getTechLayer().getName() == "M9"]
    if wires:
        print(f"removed the M9 strap at x {(wires[0].xMin() + wires[0].xMax()) / 2000:.3f} um")
        odb.dbSBox.destroy(wires[0])
        break
else:
    raise SystemExit("no VDD strap on M9")
odb.write_db(database, bad)
