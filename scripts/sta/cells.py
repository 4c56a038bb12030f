# Cell counts from the final databases

import fnmatch
import os

import odb

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
SLICE = "mfib_slice"
SLICES = 6


class CellError(Exception):
    pass


def load(path, design):
    if not os.path.isfile(path):
        raise CellError(f"cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None or block.getName() != design:
        raise CellError(f"{path} holds {block.getName() if block else 'no block'}, not {design}")
    return block


# Standard cells of one level, without fill, taps and macros, as
# (instance name, master name, area in um2); the rest are counted by type.
def standard_cells(block):
    scale = block.getDbUnitsPerMicron() ** 2
    cells = []
    left_out = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind in PHYSICAL_TYPES or not kind.startswith("CORE"):
            key = master.getName() if kind == "BLOCK" else kind
            left_out[key] = left_out.get(key, 0) + 1
            continue
        cells.append((inst.getName().replace("\\", ""), master.getName(),
                      master.getWidth() * master.getHeight() / scale))
    if not cells:
        raise CellError(f"{block.getName()} holds no standard cells")
    return cells, left_out


def slice_instances(block):
    return sorted(inst.getName().replace("\\", "") for inst in block.getInsts()
                  if inst.getMaster().getName() == SLICE)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name.split("/")[-1], pattern) for pattern in patterns)
