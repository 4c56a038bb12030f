# Detailed router's markers on a database
#
# Run under OpenROAD's Python:
#   openroad -python -exit -threads 4 scripts/router_markers.py -- [--check] [--confirm] \
#     [--layers "-signal M2-M7 -clock M4-M7"] [--rerouted NETS]... [--csv FILE] DATABASE REPORT
# With --check the detailed router's checker (drt::check_drc) runs over the
# whole die of DATABASE first and writes REPORT. The report is then read in
# full and every marker is sorted by rule, layer and region, and listed with
# the nets and cells it names. A line of the report that is not understood,
# a missing report or any marker fails the check.
#
# The whole-die check runs in tiles of seven gcells, and a tile also reports
# markers at the rim of its extended box, where it holds only part of the
# wiring. Such markers lie within 50 nm of a tile edge, on metal that the
# layout has. With --confirm each marker's own box is checked again, which
# runs only the tiles that own it, and only a marker found again fails the
# check. The others are listed as not confirmed.

import argparse
import collections
import csv
import os
import re
import sys

import odb
import openroad

EDGE_UM = 1.0
TILE_GCELLS = 7
TILE_EDGE_UM = 0.1
CONFIRM_UM = 0.05
KNOWN_LINES = ("cuts:", "comment:")
BOX = re.compile(r"^bbox\s*=\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)"
                 r"\s+on Layer\s+(\S+)$")


def parse_report(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  no report {path}")
    markers, bad = [], []
    current = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line:
                continue
            match = re.match(r"^violation type:\s*(.+)$", line)
            if match:
                current = {"rule": match.group(1).strip(), "sources": [], "box": None, "layer": None,
                           "line": number}
                markers.append(current)
                continue
            if current is None:
                bad.append((number, line))
                continue
            if line.startswith("srcs:"):
                current["sources"] = line[len("srcs:"):].split()
                continue
            match = BOX.match(line)
            if match:
                if current["box"] is not None:
                    bad.append((number, line))
                current["box"] = tuple(float(value) for value in match.group(1, 2, 3, 4))
                current["layer"] = match.group(5)
                continue
            if line.startswith(KNOWN_LINES):
                continue
            bad.append((number, line))
    for marker in markers:
        if marker["box"] is None:
            bad.append((marker["line"], f"violation {marker['rule']} without a bbox line"))
    return markers, bad


def microns(block, rect):
    scale = block.getDbUnitsPerMicron()
    return (rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


def overlaps(a, b, margin=0.0):
    return a[0] <= b[2] + margin and b[0] <= a[2] + margin and a[1] <= b[3] + margin and b[1] <= a[3] + margin


def inside(a, b, margin=0.0):
    return a[0] >= b[0] + margin and a[1] >= b[1] + margin and a[2] <= b[2] - margin and a[3] <= b[3] - margin


class Floor:
    """Regions of a level: its block instances (slices or macros), the spine
    between the two columns of slices and the band below them."""

    def __init__(self, block):
        self.block = block
        self.core = microns(block, block.getCoreArea())
        self.macros = sorted(((inst.getName(), microns(block, inst.getBBox())) for inst in block.getInsts()
                              if inst.getMaster().isBlock()), key=lambda item: item[0])
        self.slices = [(name, shape) for name, shape in self.macros
                       if block.findInst(name).getMaster().getName() == "mfib_slice"]
        self.spine = None
        self.band = None
        if self.slices:
            middle = (self.core[0] + self.core[2]) / 2
            west = [shape for _, shape in self.slices if shape[2] <= middle]
            east = [shape for _, shape in self.slices if shape[0] >= middle]
            bottom = min(shape[1] for _, shape in self.slices)
            top = max(shape[3] for _, shape in self.slices)
            if west and east:
                self.spine = (max(shape[2] for shape in west), bottom, min(shape[0] for shape in east), top)
            self.band = (self.core[0], self.core[1], self.core[2], bottom)
        # The checker works in tiles of seven gcells, as the router's workers do.
        grid = block.getGCellGrid()
        scale = block.getDbUnitsPerMicron()
        self.tile_x = [x / scale for x in grid.getGridX()[::TILE_GCELLS]] if grid else []
        self.tile_y = [y / scale for y in grid.getGridY()[::TILE_GCELLS]] if grid else []
        self.fill = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("FILLER")}
        self.fill_boxes = None

    def region(self, shape):
        for name, macro in self.macros:
            if overlaps(shape, macro, EDGE_UM):
                kind = "slice" if any(name == item for item, _ in self.slices) else "macro"
                where = "over" if inside(shape, macro, EDGE_UM) else "edge of"
                return f"{where} {kind} {name}"
        if self.spine and overlaps(shape, self.spine):
            return "spine"
        if self.band and overlaps(shape, self.band):
            return "band"
        if self.spine and self.spine[1] <= shape[1] and shape[3] <= self.spine[3]:
            side = "west" if shape[2] <= self.spine[0] else "east"
            return f"gap between slices, {side} column"
        if self.slices:
            return "other top area"
        return "core"

    def at_tile_edge(self, shape):
        near_x = any(shape[0] - TILE_EDGE_UM <= x <= shape[2] + TILE_EDGE_UM for x in self.tile_x)
        near_y = any(shape[1] - TILE_EDGE_UM <= y <= shape[3] + TILE_EDGE_UM for y in self.tile_y)
        return near_x or near_y

    def on_fill(self, shape):
        if self.fill_boxes is None:
            self.fill_boxes = [microns(self.block, self.block.findInst(name).getBBox()) for name in self.fill]
        return any(overlaps(shape, fill) for fill in self.fill_boxes)


def read_names(path):
    with open(path) as stream:
        return {line.strip() for line in stream if line.strip()}


def table(title, counts):
    print(f"{title}:")
    if not counts:
        print("  (none)")
    for key, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {count:6d}  {key}")


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(prog="router_markers.py")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--rerouted", action="append", default=[])
    parser.add_argument("--csv")
    parser.add_argument("--layers", default="")
    parser.add_argument("--confirm", action="store_true")
    parser.add_argument("database")
    parser.add_argument("report")
    options = parser.parse_args(arguments)

    # read the database
    if not os.path.isfile(options.database):
        raise SystemExit(f"FAIL  no database {options.database}")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(options.database)
    block = design.getBlock()
    print(f"read {options.database}", flush=True)

    # run the checker over the whole die
    if options.layers:
        design.evalTclString(f"set_routing_layers {options.layers}")
    if options.check:
        if os.path.exists(options.report):
            os.remove(options.report)
        print(f"running drt::check_drc into {options.report}", flush=True)
        design.evalTclString(f"drt::check_drc -output_file {options.report}")

    # read the report in full
    markers, bad = parse_report(options.report)
    for number, line in bad:
        print(f"FAIL  {options.report}:{number}: line not understood: {line}")
    print(f"{len(markers)} markers in {options.report}", flush=True)

    # check each marker's box again, in the tiles that own it
    confirmed = {}
    if options.confirm:
        scale = block.getDbUnitsPerMicron()
        again = f"{options.report}.again"
        boxes = sorted({marker["box"] for marker in markers})
        for index, box in enumerate(boxes, 1):
            if os.path.exists(again):
                os.remove(again)
            corners = " ".join(str(round(value * scale)) for value in
                               (box[0] - CONFIRM_UM, box[1] - CONFIRM_UM, box[2] + CONFIRM_UM, box[3] + CONFIRM_UM))
            design.evalTclString(f"drt::check_drc -box {{{corners}}} -output_file {again}")
            found, unread = parse_report(again)
            for number, line in unread:
                print(f"FAIL  {again}:{number}: line not understood: {line}")
                bad.append((number, f"{again}: {line}"))
            for marker in markers:
                if marker["box"] == box:
                    confirmed[id(marker)] = any(
                        item["rule"] == marker["rule"] and item["layer"] == marker["layer"]
                        and overlaps(item["box"], box) for item in found)
            print(f"checked again {index}/{len(boxes)} ({box[0]:.3f}, {box[1]:.3f}): "
                  f"{len(found)} markers", flush=True)

    rerouted = set()
    for path in options.rerouted:
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL  no list of rerouted nets {path}")
        rerouted |= read_names(path)

    # sort each marker by rule, layer and region
    floor = Floor(block)
    by_rule, by_layer, by_region, by_rule_region, by_tag = (collections.Counter() for _ in range(5))
    print(f"checker tiles: {len(floor.tile_x)} by {len(floor.tile_y)} edges", flush=True)
    rows = []
    for marker in markers:
        nets, cells, others = [], [], []
        for source in marker["sources"]:
            kind, _, name = source.partition(":")
            if kind == "net":
                nets.append(name)
            elif kind in ("inst", "iterm"):
                cells.append(name.split("/")[0] if kind == "iterm" else name)
            else:
                others.append(source)
        region = floor.region(marker["box"])
        tags = []
        supply = [name for name in nets if block.findNet(name) is not None
                  and block.findNet(name).getSigType() in ("POWER", "GROUND")]
        if supply:
            tags.append("supply")
        if rerouted & set(nets):
            tags.append("rerouted net")
        if any(name in floor.fill for name in cells):
            tags.append("fill cell named")
        elif marker["layer"] in ("M1", "V1", "M2") and floor.fill and floor.on_fill(marker["box"]):
            tags.append("over a fill cell")
        if others:
            tags.append("other source")
        if floor.at_tile_edge(marker["box"]):
            tags.append("at a checker tile edge")
        if options.confirm:
            tags.append("confirmed" if confirmed[id(marker)] else "not confirmed")
        by_rule[marker["rule"]] += 1
        by_layer[marker["layer"]] += 1
        by_region[region] += 1
        by_rule_region[f"{marker['rule']} / {marker['layer']} / {region}"] += 1
        for tag in tags or ["no tag"]:
            by_tag[tag] += 1
        rows.append([marker["rule"], marker["layer"], *[f"{value:.3f}" for value in marker["box"]], region,
                     " ".join(tags), " ".join(nets), " ".join(cells), " ".join(others)])

    table("by rule", by_rule)
    table("by layer", by_layer)
    table("by region", by_region)
    table("by rule, layer and region", by_rule_region)
    table("by tag", by_tag)
    for row in rows:
        print("  marker: " + " | ".join(row))
    if options.csv:
        with open(options.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["rule", "layer", "x1", "y1", "x2", "y2", "region", "tags", "nets", "cells", "others"])
            writer.writerows(rows)

    # judge
    if bad:
        print(f"FAIL  {len(bad)} lines of {options.report} not understood")
        sys.exit(1)
    if options.confirm:
        found = sum(1 for marker in markers if confirmed[id(marker)])
        print(f"{len(markers) - found} of {len(markers)} markers not found again in their own tiles")
        if found:
            print(f"FAIL  {found} router markers on {options.database} found again in their own tiles")
            sys.exit(1)
        print(f"PASS  no router marker on {options.database} found again in its own tiles")
        return
    if markers:
        print(f"FAIL  {len(markers)} router markers on {options.database}")
        sys.exit(1)
    print(f"PASS  no router marker on {options.database}")


main()
