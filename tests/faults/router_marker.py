# Deliberate layout bug: a wire narrower than its layer's minimum width
#
# Run under OpenROAD's Python:
#   openroad -python -exit tests/faults/router_marker.py -- GOOD.odb BAD.odb
# Adds the net router_marker_fault with one M3 special wire 10 nm wide at the
# core's centre, so scripts/router_markers.py must fail on BAD.odb and name
# that net.

import sys

import odb

good, bad = sys.argv[sys.argv.index("--") + 1:]
database = odb.dbDatabase.create()
odb.read_db(database, good)
block = database.getChip().getBlock()
layer = block.getTech().findLayer("M3")
core = block.getCoreArea()
scale = block.getDbUnitsPerMicron()
x = (core.xMin() + core.xMax()) // 2
y = (core.yMin() + core.yMax()) // 2
net = odb.dbNet_create(block, "router_marker_fault")
net.setSpecial()
wire = odb.dbSWire_create(net, "ROUTED")
odb.dbSBox_create(wire, layer, x, y, x + scale // 100, y + scale // 2, "NONE")
print(f"added a 0.010 um wide M3 wire on router_marker_fault at ({x / scale:.3f}, {y / scale:.3f}) um")
odb.write_db(database, bad)
