# Cells without layout in a hand-off GDS

import argparse
import sys

import klayout.db

# The platform has no layout for its SRAM, so its cell is the only one
# allowed to be empty; the memory vendor's layout replaces it by name.
ALLOWED_EMPTY = {"fakeram_256x64"}


def placements(layout, cell, target, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    count = 0
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        copies = instance.size() if instance.is_regular_array() else 1
        count += copies * (1 if child.cell_index() == target else placements(layout, child, target, memo))
    memo[cell.cell_index()] = count
    return count


def main():
    parser = argparse.ArgumentParser(description="empty cells of a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()
    layout = klayout.db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"GDS CELLS FAIL: {arguments.gds} has no cell {arguments.top}")
        sys.exit(1)
    empty = []
    for cell in layout.each_cell():
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes == 0 and cell.child_cells() == 0:
            empty.append(cell)
    unexpected = [cell.name for cell in empty if cell.name not in ALLOWED_EMPTY]
    for cell in empty:
        placed = placements(layout, top, cell.cell_index(), {})
        print(f"[gds] {arguments.top}: empty cell {cell.name}, placed {placed} times")
    if unexpected:
        print(f"GDS CELLS FAIL: {arguments.gds} holds empty cells {unexpected}")
        sys.exit(1)
    print(f"GDS CELLS PASS: {arguments.gds}, {layout.cells()} cells, empty only {sorted(c.name for c in empty)}")


main()
