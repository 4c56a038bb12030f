# Power straps and bump sites of the top, from its final database

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402
from common import HandoffError, say  # noqa: E402

TAG = "power"
NETS = ("VDD", "VSS")
MESH = ("M7", "M8", "M9")


def load(name):
    database = odb.dbDatabase.create()
    odb.read_db(database, name)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise HandoffError(f"{name} holds no design")
    return chip.getBlock()


# Straps of a net on a layer: wires that run across most of the core, each
# with its direction, centre line and width in um.
def straps(block, net, layer, core):
    dbu = block.getDbUnitsPerMicron()
    found = []
    short = 0
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != layer:
                continue
            width = wire.xMax() - wire.xMin()
            height = wire.yMax() - wire.yMin()
            vertical = height > width
            length = height if vertical else width
            span = (core.yMax() - core.yMin()) if vertical else (core.xMax() - core.xMin())
            if length < 0.5 * span:
                short += 1
                continue
            centre = (wire.xMin() + wire.xMax()) / 2 if vertical else (wire.yMin() + wire.yMax()) / 2
            found.append({"net": net.getName(), "layer": layer, "direction": "vertical" if vertical else "horizontal",
                          "centre_um": round(centre / dbu, 3), "width_um": round((width if vertical else height) / dbu, 3),
                          "from_um": round((wire.yMin() if vertical else wire.xMin()) / dbu, 3),
                          "to_um": round((wire.yMax() if vertical else wire.xMax()) / dbu, 3)})
    return sorted(found, key=lambda strap: strap["centre_um"]), short


def pitch(values):
    steps = sorted({round(b - a, 3) for a, b in zip(values, values[1:])})
    return steps[0] if len(steps) == 1 else ", ".join(f"{step:g}" for step in steps) if steps else ""


def main():
    parser = argparse.ArgumentParser(description="power straps")
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--out", required=True)
    arguments = common.arguments(parser)
    script = os.path.abspath(__file__)
    try:
        common.need_file(arguments.top_odb, "top database")
        stamps = [common.stamp(arguments.top_odb)]
        say(TAG, f"reading {arguments.top_odb}")
        block = load(arguments.top_odb)
        dbu = block.getDbUnitsPerMicron()
        core = block.getCoreArea()
        die = block.getDieArea()
        rows = []
        shorter = {}
        for name in NETS:
            net = block.findNet(name)
            if net is None or not net.isSpecial():
                raise HandoffError(f"no supply net {name}")
            for layer in MESH:
                found, shorter[(name, layer)] = straps(block, net, layer, core)
                if not found:
                    raise HandoffError(f"{name} has no straps on {layer}")
                rows += found
            shapes = [(box.getTechLayer().getName(), box) for bterm in net.getBTerms() for bpin in bterm.getBPins()
                      for box in bpin.getBoxes()]
            if not shapes:
                raise HandoffError(f"{name} has no pin")
            if {layer for layer, _ in shapes} != {"M9"}:
                raise HandoffError(f"{name} has pins on {sorted({layer for layer, _ in shapes})}, not on M9 alone")
            m9 = {strap["centre_um"] for strap in rows if strap["net"] == name and strap["layer"] == "M9"}
            pin_centres = {round((box.xMin() + box.xMax()) / 2 / dbu, 3) for layer, box in shapes if layer == "M9"}
            if pin_centres != m9:
                raise HandoffError(f"{name} pins at x {sorted(pin_centres)} are not its M9 straps {sorted(m9)}")
        say(TAG, "straps: " + ", ".join(f"{name} {layer} {sum(1 for strap in rows if strap['net'] == name and strap['layer'] == layer)}"
                                        for name in NETS for layer in MESH))

        # Bump sites: each net's M9 straps are its bump columns. The rows take
        # the columns' pitch, VDD from half a pitch above the die's edge and VSS
        # offset from VDD as its columns are, so the two arrays interleave.
        columns = {name: [strap["centre_um"] for strap in rows if strap["net"] == name and strap["layer"] == "M9"]
                   for name in NETS}
        steps = {round(b - a, 3) for name in NETS for a, b in zip(columns[name], columns[name][1:])}
        if len(steps) != 1:
            raise HandoffError(f"M9 columns at pitches {sorted(steps)}")
        bump_pitch = steps.pop()
        offset = round((columns["VSS"][0] - columns["VDD"][0]) % bump_pitch, 3)
        height = (die.yMax() - die.yMin()) / dbu
        sites = []
        for name in NETS:
            first = bump_pitch / 2 + (offset if name == "VSS" else 0)
            row = first
            while row < height:
                for x in columns[name]:
                    sites.append({"net": name, "x_um": x, "y_um": round(row, 3)})
                row += bump_pitch

        common.write_csv(os.path.join(arguments.out, "integration_power.csv"),
                         f"Generated by {common.generator(script)} from {common.source_line(stamps)}",
                         ["net", "layer", "direction", "centre_um", "width_um", "from_um", "to_um"], rows, TAG)
        common.write_csv(os.path.join(arguments.out, "integration_bumps.csv"),
                         f"Generated by {common.generator(script)} from {common.source_line(stamps)}",
                         ["net", "x_um", "y_um"], sites, TAG)

        text = common.rst_header(script, stamps)
        text += ("The table gives the top's supply straps on M7 to M9 as the final database holds them, with "
                 f"positions in um from the die's lower left corner (the die is {(die.xMax() - die.xMin()) / dbu:.3f} "
                 f"x {(die.yMax() - die.yMin()) / dbu:.3f} um). Vertical straps are given by the x of their "
                 "centre line and horizontal straps by the y.\n\n")
        table = []
        for name in NETS:
            for layer in MESH:
                group = [strap for strap in rows if strap["net"] == name and strap["layer"] == layer]
                centres = [strap["centre_um"] for strap in group]
                widths = sorted({strap["width_um"] for strap in group})
                table.append([name, layer, group[0]["direction"], len(group),
                              ", ".join(f"{width:g}" for width in widths), f"{centres[0]:.3f}", f"{centres[-1]:.3f}",
                              pitch(centres), shorter[(name, layer)]])
        text += common.rst_table(["Net", "Layer", "Direction", "Straps", "Width", "First centre", "Last centre",
                                  "Pitch", "Shorter shapes"], table, [7, 7, 11, 7, 8, 12, 12, 22, 14]) + "\n"
        text += ("Shorter shapes are pieces of the net on that layer that span less than half the core, such as "
                 "via landings. They are not listed in the CSV file.\n\n")
        text += ("The block's supply pins are its M9 straps, " + " and ".join(
            f"{len(columns[name])} for {name}" for name in NETS)
            + f". The bumps of a net stand over its M9 straps on a {bump_pitch:g} um pitch, the VSS array offset from "
            f"the VDD array by {offset:g} um in both directions, with the first VDD row {bump_pitch / 2:g} um above "
            "the die's lower edge: "
            + ", ".join(f"{sum(1 for site in sites if site['net'] == name)} sites for {name}" for name in NETS)
            + ". The columns are read from the database and the rows follow from them. ``integration_power.csv`` "
            "lists every strap and ``integration_bumps.csv`` every site.\n")
        common.write_text(os.path.join(arguments.out, "integration_power.rst"), text, TAG)
    except HandoffError as error:
        print(f"POWER DESCRIPTION FAIL: {error}", flush=True)
        sys.exit(1)
    print(f"POWER DESCRIPTION PASS: {len(rows)} straps, {len(sites)} bump sites", flush=True)


main()
