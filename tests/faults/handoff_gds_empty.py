# Deliberate test bug: a GDS with a second cell that has no layout
#
#   $PYTHON_EXE tests/faults/handoff_gds_empty.py GOOD.gds BAD.gds TOP
# Adds an empty cell and places it in TOP, so scripts/handoff/gds_cells.py
# must fail on BAD.gds.

import sys

import klayout.db

good, bad, top = sys.argv[1:]
layout = klayout.db.Layout()
layout.read(good)
stray = layout.create_cell("stray_empty_cell")
layout.cell(top).insert(klayout.db.CellInstArray(stray.cell_index(), klayout.db.Trans()))
layout.write(bad)
print(f"placed the empty cell stray_empty_cell in {top}")
