# Deliberate test bug: a gap between slices whose tracks are all taken
#
# Run under OpenROAD's Python:
#   openroad -python -exit tests/faults/track_budget_fill.py -- GOOD.odb BAD.odb
# Sets the global router's usage of every cell in the gap between slices 0 and
# 1, on M2, M4 and M6, to its capacity, as if a few hundred more nets
# ran along it, so scripts/track_budget.py must fail that gap's horizontal cut.

import sys

import odb

good, bad = sys.argv[sys.argv.index("--") + 1:]
database = odb.dbDatabase.create()
odb.read_db(database, good)
block = database.getChip().getBlock()
tech = database.getTech()

# find the gap
south = block.findInst("g_slice\\[0\\].u_slice") or block.findInst("g_slice[0].u_slice")
north = block.findInst("g_slice\\[1\\].u_slice") or block.findInst("g_slice[1].u_slice")
if south is None or north is None:
    raise SystemExit("slices 0 and 1 not found")
x1, x2 = south.getBBox().xMin(), south.getBBox().xMax()
y1, y2 = south.getBBox().yMax(), north.getBBox().yMin()
print(f"gap between slices 0 and 1: x {x1 / 1000:.2f} to {x2 / 1000:.2f} um, y {y1 / 1000:.2f} to {y2 / 1000:.2f} um")

# fill its cells
grid = block.getGCellGrid()
if grid is None:
    raise SystemExit("no global-route cell grid")
xs = list(grid.getGridX()) + [block.getDieArea().xMax()]
ys = list(grid.getGridY()) + [block.getDieArea().yMax()]
filled = 0
for name in ("M2", "M4", "M6"):
    layer = tech.findLayer(name)
    for i in range(len(xs) - 1):
        if not x1 <= (xs[i] + xs[i + 1]) // 2 < x2:
            continue
        for j in range(len(ys) - 1):
            if y1 <= (ys[j] + ys[j + 1]) // 2 < y2:
                capacity = grid.getCapacity(layer, i, j)
                grid.setUsage(layer, i, j, max(grid.getUsage(layer, i, j), capacity))
                filled += 1
print(f"filled {filled} cells of the gap on M2, M4 and M6 to their capacity")
odb.write_db(database, bad)
