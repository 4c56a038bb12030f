# Floorplan and scan targets
#
# Run under OpenROAD's Python:
#   openroad -python -exit scripts/check_floorplan.py -- slice build/mfib_slice/7_place.odb
#   openroad -python -exit scripts/check_floorplan.py -- top build/mfib/3_place.odb
# The final databases (6_final.odb) are checked the same way, with fill cells
# left out of the utilization.
# Every check prints PASS or FAIL with its figure, and any FAIL exits 1.

import re
import sys

import odb

GAP_LIMIT_UM = 12.0
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 3.0
ASPECT_RANGE = (1.5, 1.7)
KEEPOUT_UM = 1.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def report(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'}  {name:28s} {figure}", flush=True)
    if not passed:
        failures.append(name)


def package_constant(name):
    text = open("rtl/mfib_pkg.sv").read()
    match = re.search(rf"localparam int {name} = (\d+);", text)
    if not match:
        raise SystemExit(f"FAIL  cannot read {name} from rtl/mfib_pkg.sv")
    return int(match.group(1))


def slice_count():
    levels, trie_levels = package_constant("LEVELS"), package_constant("TRIE_LEVELS")
    return (trie_levels + levels - 1) // levels


def routing_layers(script, level):
    text = open(script).read()
    found = re.findall(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)\s+-clock\s+(M\d)-(M\d)", text)
    if len(found) != 2:
        raise SystemExit(f"FAIL  not one set_routing_layers line for each level in {script}")
    return found[0 if level == "slice" else 1]


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def pin_boxes(block, pattern):
    found = []
    for term in block.getBTerms():
        if re.fullmatch(pattern, term.getName()):
            for pin in term.getBPins():
                layers = {shape.getTechLayer().getName() for shape in pin.getBoxes()}
                found.append((term.getName(), box(block, pin.getBBox()), layers))
    return found


def check_sides(block, die, groups):
    for label, pattern, side in groups:
        pins = pin_boxes(block, pattern)
        if not pins:
            report(f"pins {label}", False, f"no port matches {pattern}")
            continue
        edge = {"east": lambda b: abs(b[2] - die[2]) < 0.01,
                "west": lambda b: abs(b[0] - die[0]) < 0.01,
                "south": lambda b: abs(b[1] - die[1]) < 0.01}[side]
        off = [name for name, shape, _ in pins if not edge(shape)]
        report(f"pins {label} on {side}", not off, f"{len(pins) - len(off)} of {len(pins)}" + (f", first off: {off[0]}" if off else ""))


def check_layers(block, top_layer, script_layers):
    signal_top, clock_top = script_layers[1], script_layers[3]
    limit = LAYER_ORDER.index(top_layer)
    report("signal routing layers", LAYER_ORDER.index(signal_top) <= limit, f"{script_layers[0]}-{signal_top}, limit {top_layer}")
    report("clock routing layers", LAYER_ORDER.index(clock_top) <= limit, f"{script_layers[2]}-{clock_top}, limit {top_layer}")
    supplies = {term.getName() for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")}
    high = [name for name, _, layers in pin_boxes(block, r".*")
            if name not in supplies and any(LAYER_ORDER.index(layer) > limit for layer in layers)]
    report("signal pin layers", not high, f"all at or below {top_layer}" if not high else f"{len(high)} above {top_layer}, first {high[0]}")


def source_port(net):
    # Follow the net back through buffers to the port that drives it. Through
    # the top's scan enable gate the port is named with the gate.
    gated = ""
    for _ in range(32):
        if net is None:
            return None
        if any(term.getIoType() == "INPUT" for term in net.getBTerms()):
            return next(term.getName() for term in net.getBTerms() if term.getIoType() == "INPUT") + gated
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        # the top's scan enable gate passes scan_en on its A input, qualified with test mode on B
        if inst.getName() == "u_scan_enable_gate":
            gated = " through u_scan_enable_gate"
        elif not inst.getMaster().getName().startswith("BUF"):
            return None
        net = inst.findITerm("A").getNet()
    return None


def check_scan(block, outside, enable="scan_en"):
    flops, scan, unconnected = 0, 0, []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock() or not inst.getMaster().isSequential() or master.startswith(("ICG", "DLL", "DHL")):
            continue
        if any(re.fullmatch(pattern, inst.getName().replace("\\", "")) for pattern in outside):
            continue
        flops += 1
        if master.startswith("SDF"):
            scan += 1
            pin = inst.findITerm("SE")
            if pin is None or source_port(pin.getNet()) != enable:
                unconnected.append(inst.getName())
    report("scan flops", flops > 0 and scan == flops, f"{scan} of {flops} flops are scan flops")
    report("scan enable", not unconnected, f"every SE on {enable}" if not unconnected else f"{len(unconnected)} not on {enable}, first {unconnected[0]}")


def cell_area(block):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("FILLER"):
            continue
        total += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return total


def macro_keepout(block, macros):
    close = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box(block, inst.getBBox())
        for _, (mx0, my0, mx1, my1) in macros:
            if x1 > mx0 - KEEPOUT_UM and x0 < mx1 + KEEPOUT_UM and y1 > my0 - KEEPOUT_UM and y0 < my1 + KEEPOUT_UM:
                close.append(inst.getName())
                break
    return close


def check_slice(block):
    levels = package_constant("LEVELS")
    die, core = box(block, block.getDieArea()), box(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width
    report("outline aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"{width:.3f} x {height:.3f} um, {aspect:.2f}:1")

    macros = [(inst, box(block, inst.getBBox())) for inst in block.getInsts() if inst.getMaster().isBlock()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in macros)
    utilization = 100.0 * (cell_area(block) + macro_area) / core_area
    report("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
           f"{utilization:.1f}% of {core_area:.0f} um2, target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}")

    report("SRAM count", len(macros) == 3 * levels, f"{len(macros)} for {levels} levels")
    orient = [inst.getName() for inst, _ in macros if inst.getOrient() != "MY"]
    report("SRAM orientation", not orient, "all MY, pins facing the spine edge" if not orient else f"not MY: {orient[0]}")
    fixed = [inst.getName() for inst, _ in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report("SRAM placement fixed", not fixed, "all fixed" if not fixed else f"not fixed: {fixed[0]}")
    outside = [inst.getName() for inst, b in macros if b[0] < core[0] - 1e-3 or b[2] > core[2] + 1e-3 or b[1] < core[1] - 1e-3 or b[3] > core[3] + 1e-3]
    report("SRAMs inside the core", not outside, "all inside" if not outside else f"outside: {outside[0]}")

    # one column per level, west to east, each north to south bank 0, result, bank 1
    columns = []
    for level in range(levels):
        column = {}
        for inst, b in macros:
            match = re.search(rf"g_level\\?\[{level}\\?\]\.u_level\.u_(node0|node1|result)\.", inst.getName())
            if match:
                column[match.group(1)] = b
        columns.append(column)
    complete = all(len(column) == 3 for column in columns)
    report("SRAM columns complete", complete, f"{[len(column) for column in columns]} macros per level")
    if complete:
        aligned = all(len({round(b[0], 3) for b in column.values()}) == 1 for column in columns)
        report("SRAM columns aligned", aligned, "one x per level")
        xs = [column["node0"][0] for column in columns]
        report("level columns west to east", xs == sorted(xs) and len(set(xs)) == levels, " < ".join(f"{x:.2f}" for x in xs))
        report("level A on the far edge", abs(xs[0] - core[0]) < 2.2, f"level A at {xs[0]:.2f} um, core edge {core[0]:.2f} um")
        order = all(column["node0"][1] > column["result"][1] > column["node1"][1] for column in columns)
        report("column order north to south", order, "node bank 0, result, node bank 1")

    close = macro_keepout(block, macros)
    report("SRAM keep-out", not close, f"no cell within {KEEPOUT_UM} um of an SRAM" if not close else f"{len(close)} cells, first {close[0]}")

    check_sides(block, die, [("walk", r"walk_(in|out)\[\d+\]", "east"), ("strap", r"cfg_slice_id\[\d+\]", "east"),
                             ("clock and reset", r"clk|rst", "east"), ("scan", r"scan_(en|in\[\d+\]|out\[\d+\])|test_mode", "south"),
                             ("MBIST", r"mbist_\w+(\[\d+\])?", "south")])
    walk = [shape for _, shape, _ in pin_boxes(block, r"walk_(in|out)\[\d+\]")]
    if walk:
        middle = (min(b[1] for b in walk) + max(b[3] for b in walk)) / 2
        centre = (die[1] + die[3]) / 2
        report("walk pins centred", abs(middle - centre) <= 0.05 * height, f"centre of walk pins {middle:.2f} um, edge centre {centre:.2f} um")

    check_layers(block, "M6", routing_layers("flow/scripts/place.tcl", "slice"))
    check_scan(block, [])


def check_top(block):
    slices = slice_count()
    die = box(block, block.getDieArea())
    insts = [(inst, box(block, inst.getBBox())) for inst in block.getInsts() if inst.getMaster().getName() == "mfib_slice"]
    report("slice count", len(insts) == slices, f"{len(insts)} of {slices}")
    if len(insts) != slices:
        return
    axis = (die[0] + die[2]) / 2
    west = sorted([(b, inst) for inst, b in insts if (b[0] + b[2]) / 2 < axis], key=lambda item: item[0][1])
    east = sorted([(b, inst) for inst, b in insts if (b[0] + b[2]) / 2 >= axis], key=lambda item: item[0][1])
    report("two equal columns", len(west) == len(east) == slices // 2, f"{len(west)} west, {len(east)} east")
    report("west column not mirrored", all(inst.getOrient() == "R0" for _, inst in west), ", ".join(inst.getOrient() for _, inst in west))
    report("east column mirrored", all(inst.getOrient() == "MY" for _, inst in east), ", ".join(inst.getOrient() for _, inst in east))

    # every gap between neighbouring slices, the spine included
    gaps = []
    for name, column in (("west", west), ("east", east)):
        for (lower, _), (upper, _) in zip(column, column[1:]):
            gaps.append((f"{name} column", upper[1] - lower[3]))
    spine = min(b[0] for b, _ in east) - max(b[2] for b, _ in west)
    gaps.append(("spine", spine))
    for name, gap in gaps:
        report(f"gap, {name}", 0.0 < gap <= GAP_LIMIT_UM + 1e-6, f"{gap:.3f} um, limit {GAP_LIMIT_UM:.0f}")
    walk_order = [inst.getName() for _, inst in west] + [inst.getName() for _, inst in reversed(east)]
    expected = [f"g_slice\\[{k}\\].u_slice" for k in range(slices)]
    names_match = all(re.fullmatch(pattern, name.replace("\\", "")) or name.replace("\\", "") == pattern.replace("\\", "")
                      for name, pattern in zip(walk_order, expected))
    report("walk order of slices", names_match, "north up the west column, south down the east column" if names_match else " ".join(walk_order))

    req = pin_boxes(block, r"req_(valid|data\[\d+\])")
    rsp = pin_boxes(block, r"rsp_(valid|data\[\d+\])")
    check_sides(block, die, [("request", r"req_(valid|data\[\d+\])", "south"), ("result", r"rsp_(valid|data\[\d+\])", "south"),
                             ("clock and reset", r"clk|rst_n", "south"), ("TAP", r"jtag_\w+", "west"),
                             ("scan", r"scan_(clk|en|in\[\d+\]|out\[\d+\])", "west")])
    report("request west of the axis", all(b[2] <= axis for _, b, _ in req), f"axis at {axis:.2f} um")
    report("result east of the axis", all(b[0] >= axis for _, b, _ in rsp), f"axis at {axis:.2f} um")

    check_layers(block, "M7", routing_layers("flow/scripts/place.tcl", "top"))
    mesh = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for wire in net.getSWires():
                for shape in wire.getWires():
                    if shape.getTechLayer() is not None:
                        mesh.add(shape.getTechLayer().getName())
    report("power mesh on M8 and M9", {"M8", "M9"} <= mesh, "supply layers " + " ".join(sorted(mesh)))
    check_scan(block, [r".*u_tap\..*", r".*u_clock_controller\..*"], "scan_en through u_scan_enable_gate")
    check_scan_gate(block)


def check_scan_gate(block):
    # The gate passes scan_en only with the controller's scan_allow register on
    # B (through buffers and inverters), and every slice's scan_en pin hangs on
    # the gate's tree.
    gate = block.findInst("u_scan_enable_gate")
    driver = None
    if gate is not None:
        net = gate.findITerm("B").getNet()
        for _ in range(32):
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net is not None else []
            if len(drivers) != 1:
                break
            inst = drivers[0].getInst()
            if not inst.getMaster().getName().startswith(("BUF", "INV")):
                driver = inst
                break
            net = inst.findITerm("A").getNet()
    allowed = driver is not None and driver.getMaster().isSequential() and \
        driver.getName().replace("\\", "").startswith("u_clock_controller.scan_allow")
    report("scan enable gate", allowed,
           f"B from {driver.getName()}" if driver is not None else "no gate, or B not driven by one register")
    loose = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.getMaster().getName() == "mfib_slice":
            pin = inst.findITerm("scan_en")
            if pin is None or source_port(pin.getNet()) != "scan_en through u_scan_enable_gate":
                loose.append(inst.getName())
    report("slice scan enables", not loose, "every slice's scan_en on the gate" if not loose else f"{len(loose)} not, first {loose[0]}")


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    if len(arguments) != 2 or arguments[0] not in ("slice", "top"):
        raise SystemExit("usage: check_floorplan.py -- slice|top DATABASE")
    level, path = arguments
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    print(f"checking {level} floorplan in {path}", flush=True)
    if level == "slice":
        check_slice(block)
    else:
        check_top(block)
    print(f"floorplan: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""), flush=True)
    sys.exit(1 if failures else 0)


main()
