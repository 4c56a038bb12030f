# Track budget of the top's channels
#
# Run under OpenROAD's Python:
#   openroad -python -exit -no_splash scripts/track_budget.py -- build/mfib/6_groute.odb \
#     [--route build/mfib/7_route.odb] [--reserve 10] [--out runs/track_budget.txt]
# Every check prints PASS or FAIL with its figure, and any FAIL exits 1.

import argparse
import bisect
import datetime
import hashlib
import os
import re
import sys

import numpy
import odb

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7", "M8"]
RESERVE_PCT = 10.0
OPEN_SHARE = 0.05
LAYER_SCRIPT = "flow/scripts/top_layers.tcl"
ECO_SCRIPT = "flow/scripts/top_eco_route.tcl"
BUFFERS = ("BUF", "INV", "HB")

failures = []
lines = []


def say(text=""):
    print(text, flush=True)
    lines.append(text)


def report(name, passed, figure):
    say(f"{'PASS' if passed else 'FAIL'}  {name:34s} {figure}")
    if not passed:
        failures.append(name)


def stamp(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    when = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return f"{path} of {when:%Y-%m-%d %H:%M} UTC (sha256 {digest.hexdigest()[:16]})"


def read_database(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  no database {path}")
    print(f"reading {path}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        raise SystemExit(f"FAIL  {path} holds no block")
    return database, block


# The adjustments that the flow gives the global router, one share a layer.
def script_adjustments(path):
    adjustments = {}
    for first, last, share in re.findall(r"set_global_routing_layer_adjustment\s+M(\d)(?:-M(\d))?\s+([\d.]+)",
                                         open(path).read()):
        for level in range(int(first), int(last or first) + 1):
            adjustments[f"M{level}"] = float(share)
    if not adjustments:
        raise SystemExit(f"FAIL  no set_global_routing_layer_adjustment in {path}")
    return adjustments


# The signal layers that the ECO gives the global router, less those whose
# capacity the adjustments take whole.
def eco_routing_layers(path, layers, adjustments):
    text = open(path).read()
    match = re.search(r"set_routing_layers\s+-signal\s+M(\d)-M(\d)[^\n]*\n(?:\s*#[^\n]*\n|\s*\n)*\s*global_route", text)
    if not match:
        raise SystemExit(f"FAIL  no set_routing_layers line before global_route in {path}")
    return {f"M{level}" for level in range(int(match.group(1)), int(match.group(2)) + 1)
            if f"M{level}" in layers and adjustments.get(f"M{level}", 0.0) < 1.0}


def package_constant(name):
    match = re.search(rf"localparam int {name} = (\d+);", open("rtl/mfib_pkg.sv").read())
    if not match:
        raise SystemExit(f"FAIL  cannot read {name} from rtl/mfib_pkg.sv")
    return int(match.group(1))


# The global router's cells: boundaries, and which cell holds a coordinate.
class Grid:
    def __init__(self, block):
        grid = block.getGCellGrid()
        if grid is None:
            raise SystemExit("FAIL  the database has no global-route cell grid (not routed globally)")
        die = block.getDieArea()
        self.grid = grid
        self.x = list(grid.getGridX()) + [die.xMax()]
        self.y = list(grid.getGridY()) + [die.yMax()]
        self.columns = len(self.x) - 1
        self.rows = len(self.y) - 1

    def column(self, x):
        return min(max(bisect.bisect_right(self.x, x) - 1, 0), self.columns - 1)

    def row(self, y):
        return min(max(bisect.bisect_right(self.y, y) - 1, 0), self.rows - 1)


# Regions of the top in the global router's cells, each a list of
# (first column, last column, first row, last row) taken by cell centres.
def regions(block, grid):
    slices = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"g_slice\\?\[(\d+)\\?\]\.u_slice", inst.getName())
        if match and inst.getMaster().isBlock():
            slices[int(match.group(1))] = inst.getBBox()
    count = package_constant("TRIE_LEVELS") + package_constant("LEVELS") - 1
    count //= package_constant("LEVELS")
    if sorted(slices) != list(range(count)):
        raise SystemExit(f"FAIL  slices found {sorted(slices)}, the RTL has {count}")
    per_column = count // 2
    west = list(range(per_column))
    east = [count - 1 - row for row in range(per_column)]

    def cells(x1, y1, x2, y2):
        centres_x = [(grid.x[i] + grid.x[i + 1]) / 2 for i in range(grid.columns)]
        centres_y = [(grid.y[j] + grid.y[j + 1]) / 2 for j in range(grid.rows)]
        columns = [i for i, x in enumerate(centres_x) if x1 <= x < x2]
        rows = [j for j, y in enumerate(centres_y) if y1 <= y < y2]
        if not columns or not rows:
            raise SystemExit(f"FAIL  region {x1} {y1} {x2} {y2} holds no global-route cell")
        return (columns[0], columns[-1], rows[0], rows[-1])

    die = block.getDieArea()
    bottom = min(box.yMin() for box in slices.values())
    top = max(box.yMax() for box in slices.values())
    found = [("spine", [cells(slices[west[0]].xMax(), bottom, slices[east[0]].xMin(), top)])]
    for column, order in (("west", west), ("east", east)):
        for row in range(per_column - 1):
            south, north = slices[order[row]], slices[order[row + 1]]
            found.append((f"gap {column} slices {min(order[row], order[row + 1])}-{max(order[row], order[row + 1])}",
                          [cells(south.xMin(), south.yMax(), south.xMax(), north.yMin())]))
    found.append(("over slices", [cells(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                  for box in slices.values()]))
    found.append(("band", [cells(die.xMin(), die.yMin(), die.xMax(), bottom)]))
    return found, slices


# Nets joined through buffers and inverters, so that a walk bit cut by
# repeaters counts as one walk net.
def net_classes(block):
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    walk = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        signal = [iterm for iterm in inst.getITerms()
                  if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]
        if master.isBlock():
            for iterm in signal:
                if iterm.getMTerm().getName().startswith("walk_"):
                    walk.add(iterm.getNet().getName())
            continue
        if re.match(r"spine\\?\[", inst.getName()):
            for iterm in signal:
                if iterm.getMTerm().getName() in ("D", "QN", "Q"):
                    walk.add(iterm.getNet().getName())
        if master.getName().startswith(BUFFERS) and len(signal) == 2:
            first, second = (find(iterm.getNet().getName()) for iterm in signal)
            if first != second:
                parent[first] = second
    walk_roots = {find(name) for name in walk}
    classes = {}
    for net in block.getNets():
        name = net.getName()
        if net.getSigType() == "CLOCK":
            classes[name] = "clock"
        elif find(name) in walk_roots:
            classes[name] = "walk"
        else:
            classes[name] = "other"
    return classes


# Usage of each global-route edge by the routes alone, from the guides
# stored in the database. A guide that spans several cells along its layer's
# direction crosses the boundaries between them.
def guide_usage(block, grid, layers):
    usage = {name: numpy.zeros((grid.columns, grid.rows), dtype=numpy.int32) for name in layers}
    runs = {name: [] for name in layers}
    guides = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        seen = set()
        for guide in net.getGuides():
            layer = guide.getLayer().getName()
            if layer not in layers:
                continue
            guides += 1
            box = guide.getBox()
            i1, i2 = grid.column(box.xMin()), grid.column(box.xMax() - 1)
            j1, j2 = grid.row(box.yMin()), grid.row(box.yMax() - 1)
            vertical = layers[layer]
            if vertical and j2 > j1:
                key = (layer, i1, i2, j1, j2)
                if key not in seen:
                    seen.add(key)
                    usage[layer][i1:i2 + 1, j1:j2] += 1
                    runs[layer].append((net.getName(), i1, i2, j1, j2))
            elif not vertical and i2 > i1:
                key = (layer, i1, i2, j1, j2)
                if key not in seen:
                    seen.add(key)
                    usage[layer][i1:i2, j1:j2 + 1] += 1
                    runs[layer].append((net.getName(), i1, i2, j1, j2))
    return usage, runs, guides


def grid_figures(block, grid, tech, layers):
    capacity, used = {}, {}
    for name in layers:
        layer = tech.findLayer(name)
        capacity[name] = numpy.zeros((grid.columns, grid.rows), dtype=numpy.int32)
        used[name] = numpy.zeros((grid.columns, grid.rows), dtype=numpy.int32)
        for i in range(grid.columns):
            for j in range(grid.rows):
                capacity[name][i, j] = grid.grid.getCapacity(layer, i, j)
                used[name][i, j] = grid.grid.getUsage(layer, i, j)
    return capacity, used


# Track lines of a layer inside [low, high), across its direction.
def tracks_between(block, layer, vertical, low, high):
    tracks = block.findTrackGrid(layer)
    if tracks is None:
        raise SystemExit(f"FAIL  no track grid on {layer.getName()}")
    coordinates = sorted(tracks.getGridX() if vertical else tracks.getGridY())
    return bisect.bisect_left(coordinates, high) - bisect.bisect_left(coordinates, low)


# Each cut of a region across a layer: the boundary between two cell rows for
# a vertical layer, between two cell columns for a horizontal one, summed
# over the region's rectangles that hold both cells.
def cuts(rectangles, vertical):
    found = {}
    for i1, i2, j1, j2 in rectangles:
        if vertical:
            for j in range(j1, j2):
                found.setdefault(j, []).append((slice(i1, i2 + 1), slice(j, j + 1), i1, i2))
        else:
            for i in range(i1, i2):
                found.setdefault(i, []).append((slice(i, i + 1), slice(j1, j2 + 1), j1, j2))
    return found


# The router keeps floor(capacity x (1 - adjustment)) of each cell's tracks,
# so a cell of 9 M7 tracks at 0.05 loses one, 11%.
def cut_reserved(array, parts, adjustment):
    total = 0
    for columns, rows, _, _ in parts:
        cells = array[columns, rows].astype(numpy.int64)
        total += int((cells - numpy.floor(cells * (1.0 - adjustment) + 1e-6)).sum())
    return total


def cut_sum(array, parts):
    return int(sum(array[columns, rows].sum() for columns, rows, _, _ in parts))


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(prog="track_budget.py")
    parser.add_argument("groute", help="the top's global-route database")
    parser.add_argument("--route", help="its detailed-route database")
    parser.add_argument("--reserve", type=float, default=RESERVE_PCT,
                        help="share of each cut's tracks to be left free, percent")
    parser.add_argument("--out", help="write the figures to this file")
    options = parser.parse_args(arguments)

    say(f"# Generated by scripts/track_budget.py from {stamp(options.groute)}"
        + (f" and {stamp(options.route)}" if options.route else ""))
    database, block = read_database(options.groute)
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    layers = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        if layer is None or layer.getRoutingLevel() == 0:
            raise SystemExit(f"FAIL  no routing layer {name}")
        layers[name] = layer.getDirection() == "VERTICAL"

    # layer adjustments, as the script gives them and as the database kept them
    adjustments = script_adjustments(LAYER_SCRIPT)
    say(f"reserve for late changes: {options.reserve:.0f}% of the tracks at every cut")
    for name in LAYERS:
        kept = tech.findLayer(name).getLayerAdjustment()
        wanted = adjustments.get(name, 0.0)
        report(f"adjustment {name}", abs(kept - wanted) < 1e-3,
               f"{LAYER_SCRIPT} {wanted:.2f}, database {kept:.2f}")

    eco_layers = eco_routing_layers(ECO_SCRIPT, layers, adjustments)
    say(f"the ECO routes globally on {' '.join(sorted(eco_layers))} ({ECO_SCRIPT})")

    grid = Grid(block)
    say(f"global-route cells {grid.columns} x {grid.rows}, "
        f"{(grid.x[1] - grid.x[0]) / dbu:.3f} um")
    found, slices = regions(block, grid)
    print("reading the global router's cells and guides", flush=True)
    capacity, used = grid_figures(block, grid, tech, layers)
    routes, runs, guides = guide_usage(block, grid, layers)
    say(f"{guides} guides on M2 to M8")
    if guides == 0:
        raise SystemExit("FAIL  the database holds no global-route guides")
    classes = net_classes(block)

    route = None
    if options.route:
        route = RouteWires(options.route, grid, layers)

    # The guides are the routes; the cell grid's usage adds what the router
    # held. A guide over an edge that the grid counts as unused would mean
    # that the two were saved at different times.
    for name in layers:
        stale = int(numpy.count_nonzero(routes[name] > used[name]))
        report(f"guides within usage {name}", stale == 0,
               f"{int(routes[name].sum())} route crossings, {stale} edges where the guides exceed the grid's usage")

    worst_all, worst_eco, below = {}, {}, {}
    say()
    say("Global route: each region's narrowest cut on each layer (tracks counted by the router;")
    say("held = blockages and the adjustment, free = what no route and no hold takes)")
    say(f"{'region':22s} {'layer':5s} {'dir':3s} {'cut um':>8s} {'tracks':>7s} {'router':>7s} {'routes':>7s} "
        f"{'held':>7s} {'free':>7s} {'free %':>7s} {'mean %':>7s}")
    for region, rectangles in found:
        for vertical in (True, False):
            direction = "V" if vertical else "H"
            layer_cuts = cuts(rectangles, vertical)
            open_layers = []
            per_cut_all, per_cut_eco = {}, {}
            for name, layer_vertical in layers.items():
                if layer_vertical != vertical:
                    continue
                figures = {}
                for key, parts in layer_cuts.items():
                    figures[key] = (cut_sum(capacity[name], parts), cut_sum(used[name], parts),
                                    cut_sum(routes[name], parts))
                total_cap = sum(cap for cap, _, _ in figures.values())
                total_free = sum(cap - use for cap, use, _ in figures.values())
                total_wires = sum(wires for _, _, wires in figures.values())
                if total_cap == 0 or total_free + total_wires < OPEN_SHARE * total_cap:
                    say(f"{region:22s} {name:5s} {direction:3s} closed: the router may use "
                        f"{100.0 * max(total_free + total_wires, 0) / max(total_cap, 1):.1f}% of its tracks")
                    continue
                open_layers.append(name)
                key = narrowest(figures)
                cap, use, wires = figures[key]
                low, high = bounds(grid, layer_cuts[key], vertical)
                tracks = tracks_between(block, tech.findLayer(name), vertical, low, high)
                say(f"{region:22s} {name:5s} {direction:3s} {cut_position(grid, key, vertical, dbu):8.2f} "
                    f"{tracks:7d} {cap:7d} {wires:7d} {use - wires:7d} {cap - use:7d} "
                    f"{100.0 * (cap - use) / cap:7.1f} {100.0 * total_free / total_cap:7.1f}")
                for per_cut in (per_cut_all, per_cut_eco) if name in eco_layers else (per_cut_all,):
                    for cut, figure in figures.items():
                        total = per_cut.setdefault(cut, [0, 0, 0])
                        for index in range(3):
                            total[index] += figure[index]
            if per_cut_all:
                key = narrowest(per_cut_all)
                worst_all[(region, direction)] = (key, rectangles, vertical, open_layers, per_cut_all[key])
            if per_cut_eco:
                key = narrowest(per_cut_eco)
                worst_eco[(region, direction)] = (key, rectangles, vertical,
                                                  [name for name in open_layers if name in eco_layers],
                                                  per_cut_eco[key])
                below[(region, direction)] = (
                    sum(1 for cap, use, _ in per_cut_eco.values() if cap and 100.0 * (cap - use) / cap < options.reserve),
                    len(per_cut_eco))
    say()

    # the nets at each narrowest cut
    say("Nets through each region's narrowest cut on all its open layers, by kind (a walk bit")
    say("counts once through its repeaters)")
    for (region, direction), (key, rectangles, vertical, open_layers, totals) in worst_all.items():
        layer_parts = cuts(rectangles, vertical)[key]
        nets = set()
        for name in open_layers:
            for net, i1, i2, j1, j2 in runs[name]:
                for _, _, low, high in layer_parts:
                    if vertical and j1 <= key < j2 and i1 <= high and i2 >= low:
                        nets.add(net)
                    elif not vertical and i1 <= key < i2 and j1 <= high and j2 >= low:
                        nets.add(net)
        kinds = {kind: sum(1 for net in nets if classes.get(net) == kind) for kind in ("walk", "clock", "other")}
        cap, use, wires = totals
        say(f"{region:22s} {direction}  at {cut_position(grid, key, vertical, dbu):8.2f} um: {len(nets)} nets "
            f"(walk {kinds['walk']}, clock {kinds['clock']}, other {kinds['other']}) on {' '.join(open_layers)}, "
            f"{cap} tracks, {wires} routes, {use - wires} held, {100.0 * (cap - use) / cap:.1f}% free")
    say()

    # Budget of each channel's narrowest cut, layer by layer: the tracks, those
    # that supply wires and vias hold, the adjustment's share of the rest, the
    # routes and what is left.
    held = supply_held(block, layers)
    walk_width = package_constant("WALK_W")
    say(f"Budget at each region's narrowest cut (walk word {walk_width} bits, mfib_pkg; reserved = what the")
    say("adjustment takes from each cell's tracks, rounded down to whole tracks by the router)")
    say(f"{'region':22s} {'layer':5s} {'pitch':>6s} {'tracks':>7s} {'supply':>7s} {'reserved':>8s} {'routes':>7s} "
        f"{'free':>7s} {'free %':>7s}")
    for (region, direction), (key, rectangles, vertical, open_layers, totals) in worst_all.items():
        parts = cuts(rectangles, vertical)[key]
        position = grid.y[key + 1] if vertical else grid.x[key + 1]
        window = (grid.y[key + 2] - grid.y[key]) // 4 if vertical else (grid.x[key + 2] - grid.x[key]) // 4
        sums = [0, 0, 0, 0]
        for name in open_layers:
            layer = tech.findLayer(name)
            lines_at = track_list(block, layer, vertical)
            tracks = supply = 0
            for _, _, low, high in parts:
                start = grid.x[low] if vertical else grid.y[low]
                end = grid.x[high + 1] if vertical else grid.y[high + 1]
                first = int(numpy.searchsorted(lines_at, start))
                last = int(numpy.searchsorted(lines_at, end))
                tracks += last - first
                supply += held_tracks(held[name], lines_at[first:last], position, window, start, end)
            reserved = cut_reserved(capacity[name], parts, adjustments.get(name, 0.0))
            wires = cut_sum(routes[name], parts)
            free = tracks - supply - reserved - wires
            for index, value in enumerate((tracks, supply, reserved, wires)):
                sums[index] += value
            say(f"{region:22s} {name:5s} {layer.getPitch() / dbu:6.3f} {tracks:7d} {supply:7d} {reserved:8d} "
                f"{wires:7d} {free:7d} {100.0 * free / tracks:7.1f}")
        tracks, supply, reserved, wires = sums
        free = tracks - supply - reserved - wires
        say(f"{region:22s} {direction:5s} {'':6s} {tracks:7d} {supply:7d} {reserved:8d} {wires:7d} {free:7d} "
            f"{100.0 * free / tracks:7.1f}  at {position / dbu:.2f} um")
    say()

    # the reserve at each region's narrowest cut on the layers that the ECO routes on
    say(f"Free share at each region's narrowest cut on the ECO's layers ({' '.join(sorted(eco_layers))}), "
        f"against the {options.reserve:.0f}% reserve")
    for (region, direction), (key, rectangles, vertical, open_layers, totals) in worst_eco.items():
        cap, use, wires = totals
        share = 100.0 * (cap - use) / cap
        short, count = below[(region, direction)]
        report(f"global {region} {direction}", share >= options.reserve,
               f"{share:5.1f}% free at {cut_position(grid, key, vertical, dbu):.2f} um "
               f"({cap} tracks, {wires} routes, {use - wires} held, {' '.join(open_layers)}); "
               f"{short} of {count} cuts below")

    if route is not None:
        say()
        route.measure(worst_eco, options.reserve)

    say()
    say(f"track budget: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    if options.out:
        with open(options.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print(f"figures written to {options.out}", flush=True)
    sys.exit(1 if failures else 0)


def narrowest(figures):
    return min(figures, key=lambda k: (figures[k][0] - figures[k][1]) / figures[k][0] if figures[k][0] else 1.0)


def bounds(grid, parts, vertical):
    low = min(grid.x[part[2]] if vertical else grid.y[part[2]] for part in parts)
    high = max(grid.x[part[3] + 1] if vertical else grid.y[part[3] + 1] for part in parts)
    return low, high


def cut_position(grid, key, vertical, dbu):
    return (grid.y[key + 1] if vertical else grid.x[key + 1]) / dbu


# Wires of the detailed route across the same cuts. A wire counts at a cut
# when it runs along its layer's direction through the cut line. A track
# counts as held where a supply wire or via on the layer, with the layer's
# spacing, covers it within half a cell of the cut.
class RouteWires:
    def __init__(self, path, grid, layers):
        self.path = path
        self.grid = grid
        self.layers = layers
        database, self.block = read_database(path)
        self.tech = database.getTech()
        die = self.block.getDieArea()
        if (die.xMax(), die.yMax()) != (grid.x[-1], grid.y[-1]):
            raise SystemExit(f"FAIL  {path} has another die than the global-route database")

    # wires along each layer's direction, as (across, start, end)
    def wires(self):
        found = {name: [] for name in self.layers}
        shapes = 0
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            for layer, x1, y1, x2, y2 in wire_boxes(net.getWire()):
                if layer not in found:
                    continue
                shapes += 1
                if self.layers[layer] and y2 - y1 > x2 - x1:
                    found[layer].append(((x1 + x2) // 2, y1, y2))
                elif not self.layers[layer] and x2 - x1 > y2 - y1:
                    found[layer].append(((y1 + y2) // 2, x1, x2))
        return {name: numpy.array(rows, dtype=numpy.int64).reshape(-1, 3) for name, rows in found.items()}, shapes

    def measure(self, worst_cuts, reserve):
        grid = self.grid
        dbu = self.block.getDbUnitsPerMicron()
        print("reading the detailed route's wires", flush=True)
        wires, shapes = self.wires()
        say(f"Detailed route: {shapes} wire shapes on M2 to M8")
        if shapes == 0:
            report("detailed route wires", False, "no wire in the database")
            return
        held = supply_held(self.block, self.layers)
        results = []
        say(f"{'region':22s} {'dir':3s} {'cut um':>8s} {'tracks':>7s} {'wires':>7s} {'held':>7s} {'free':>7s} "
            f"{'free %':>7s}  layers")
        for (region, direction), (_, rectangles, vertical, open_layers, _) in worst_cuts.items():
            figures = {}
            for cut, parts in cuts(rectangles, vertical).items():
                position = grid.y[cut + 1] if vertical else grid.x[cut + 1]
                window = (grid.y[cut + 2] - grid.y[cut]) // 4 if vertical else (grid.x[cut + 2] - grid.x[cut]) // 4
                total = figures.setdefault(cut, [0, 0, 0])
                for name in open_layers:
                    coordinates = track_list(self.block, self.tech.findLayer(name), vertical)
                    for _, _, low, high in parts:
                        start = grid.x[low] if vertical else grid.y[low]
                        end = grid.x[high + 1] if vertical else grid.y[high + 1]
                        first = int(numpy.searchsorted(coordinates, start))
                        last = int(numpy.searchsorted(coordinates, end))
                        total[0] += last - first
                        segments = wires[name]
                        total[1] += int(numpy.count_nonzero(
                            (segments[:, 0] >= start) & (segments[:, 0] < end)
                            & (segments[:, 1] < position) & (segments[:, 2] > position)))
                        total[2] += held_tracks(held[name], coordinates[first:last], position, window,
                                                start, end)
            worst = min(figures, key=lambda k: ((figures[k][0] - figures[k][1] - figures[k][2]) / figures[k][0]
                                                if figures[k][0] else 1.0))
            tracks, used, kept = figures[worst]
            if tracks == 0:
                report(f"detailed {region} {direction}", False, "no track at any cut")
                continue
            free = tracks - used - kept
            mean = 100.0 * sum(t - u - k for t, u, k in figures.values()) / sum(t for t, _, _ in figures.values())
            position = (grid.y[worst + 1] if vertical else grid.x[worst + 1]) / dbu
            results.append((region, direction, position, tracks, used, kept, free, open_layers))
            say(f"{region:22s} {direction:3s} {position:8.2f} {tracks:7d} {used:7d} {kept:7d} {free:7d} "
                f"{100.0 * free / tracks:7.1f}  {' '.join(open_layers)} (mean {mean:.1f}%)")
        say()
        say(f"Free share at each region's narrowest cut of the detailed route, against the {reserve:.0f}% reserve")
        for region, direction, position, tracks, used, kept, free, open_layers in results:
            share = 100.0 * free / tracks
            report(f"detailed {region} {direction}", share >= reserve,
                   f"{share:5.1f}% free at {position:.2f} um ({tracks} tracks, {used} wires, {kept} held, "
                   f"{' '.join(open_layers)})")


# Supply wires and vias, and obstructions, on each layer, as (low, high,
# start, end) across and along the layer's direction, widened by the layer's
# spacing and half a wire.
def supply_held(block, layers):
    found = {name: [] for name in layers}

    def add(layer, x1, y1, x2, y2):
        if layer is None or layer.getName() not in found:
            return
        name = layer.getName()
        reach = layer.getSpacing() + layer.getWidth() // 2
        if layers[name]:
            found[name].append((x1 - reach, x2 + reach, y1, y2))
        else:
            found[name].append((y1 - reach, y2 + reach, x1, x2))

    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for part in via.getBoxes():
                        add(part.getTechLayer(), x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
                else:
                    add(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        add(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return {name: numpy.array(rows, dtype=numpy.int64).reshape(-1, 4) for name, rows in found.items()}


# Tracks among lines that a held shape covers within a window of the cut.
def held_tracks(boxes, lines, position, window, start, end):
    near = boxes[(boxes[:, 2] <= position + window) & (boxes[:, 3] >= position - window)
                 & (boxes[:, 1] > start) & (boxes[:, 0] < end)]
    if not len(near) or not len(lines):
        return 0
    covered = numpy.zeros(len(lines) + 1, dtype=numpy.int32)
    numpy.add.at(covered, numpy.searchsorted(lines, near[:, 0], side="right"), 1)
    numpy.add.at(covered, numpy.searchsorted(lines, near[:, 1], side="left"), -1)
    return int(numpy.count_nonzero(numpy.cumsum(covered)[:-1] > 0))


_tracks = {}


def track_list(block, layer, vertical):
    if layer.getName() not in _tracks:
        grid = block.findTrackGrid(layer)
        _tracks[layer.getName()] = numpy.array(sorted(grid.getGridX() if vertical else grid.getGridY()),
                                               dtype=numpy.int64)
    return _tracks[layer.getName()]


def wire_boxes(wire):
    found = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            found.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


main()
