# Deliberate test bug: a slice whose scan input also feeds a D pin
#
# Run under OpenROAD's Python:
#   openroad -python -exit tests/faults/scan_path_leak.py -- GOOD.odb BAD.odb
# Moves the D pin of the first flop on chain 0 onto the net that scan_in[0]
# drives, so scripts/check_scan_paths.py must fail on BAD.odb.

import sys

import odb

good, bad = sys.argv[sys.argv.index("--") + 1:]
database = odb.dbDatabase.create()
odb.read_db(database, good)
block = database.getChip().getBlock()
net = block.findBTerm("scan_in[0]").getNet()
while True:
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    inst = loads[0].getInst()
    if inst.getMaster().getName().startswith("SDF"):
        break
    net = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0].getNet()
d = inst.findITerm("D")
d.disconnect()
d.connect(net)
print(f"moved {inst.getName()}/D onto {net.getName()}")
odb.write_db(database, bad)
