# deliberate test bug: adds 5,000 hold buffers to the slice, about 365 um2, past 10% of its cell area
#   openroad -python -exit tests/faults/sta_hold_extra_buffers.py -- IN.odb OUT.odb
import sys

import odb

source, target = sys.argv[sys.argv.index("--") + 1:]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Add them unplaced and unconnected; the check counts cells by name and master.
master = database.findMaster("BUFx2_ASAP7_75t_R")
for index in range(5000):
    odb.dbInst_create(block, master, f"hold_fault_{index}")
odb.write_db(database, target)
print(f"added 5000 {master.getName()} cells named hold_fault_*")
