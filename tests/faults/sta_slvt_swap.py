# deliberate test bug: swaps every third standard cell of the slice for its SLVT twin, past the 25% limit
#   openroad -python -exit tests/faults/sta_slvt_swap.py -- IN.odb OUT.odb
import sys

import odb

source, target = sys.argv[sys.argv.index("--") + 1:]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Swap in place; the twin has the same footprint and pins.
swapped = 0
standard = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
for index, inst in enumerate(standard):
    name = inst.getMaster().getName()
    if index % 3 or name.endswith("_SL"):
        continue
    twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
odb.write_db(database, target)
print(f"swapped {swapped} of {len(standard)} standard cells to SLVT")
