# Pin orders of both levels for the hand-off

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402
from common import HandoffError, say  # noqa: E402

TAG = "pins"

# the direction in which each edge is listed in a pin-order file
DIRECTIONS = {"north": "west to east", "south": "west to east", "east": "north to south",
              "west": "south to north"}


def expand(term):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", term)
    if not match:
        return [term]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


# The pin-order file: each edge with its layer, pitch and pins in order. Buses
# on one line are interleaved bit by bit.
def read_order(name):
    edges = []
    with open(name) as text:
        for line in text:
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "edge":
                edges.append({"side": words[1], "layer": words[2], "pitch": float(words[3]), "pins": [],
                              "axis": None})
                continue
            if not edges:
                raise HandoffError(f"{name}: pins before the first edge")
            if words == ["axis"]:
                edges[-1]["axis"] = len(edges[-1]["pins"])
                continue
            buses = [expand(word) for word in words]
            if len({len(bus) for bus in buses}) != 1:
                raise HandoffError(f"{name}: buses of different widths on one line: {line}")
            for index in range(len(buses[0])):
                edges[-1]["pins"] += [bus[index] for bus in buses]
    return edges


def read_lef(name, macro):
    pins = {}
    with open(name) as text:
        content = text.read()
    body = re.search(rf"MACRO {re.escape(macro)}\b(.*?)END {re.escape(macro)}\b", content, re.S)
    if not body:
        raise HandoffError(f"{name} has no macro {macro}")
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1\s", body.group(1), re.S):
        if "USE SIGNAL" not in pin.group(2):
            continue
        layer = re.search(r"LAYER (\S+)", pin.group(2)).group(1)
        rect = [float(value) for value in re.search(r"RECT\s+([\d.\s-]+);", pin.group(2)).group(1).split()]
        pins[pin.group(1)] = (layer, rect)
    return pins


def load(name):
    database = odb.dbDatabase.create()
    odb.read_db(database, name)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise HandoffError(f"{name} holds no design")
    return chip.getBlock()


def pins_of(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            raise HandoffError(f"port {bterm.getName()} has {len(boxes)} shapes")
        box = boxes[0]
        sides = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                 "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        touching = [side for side, touches in sides.items() if touches]
        if len(touching) != 1:
            raise HandoffError(f"port {bterm.getName()} touches the die edges {touching}")
        side = touching[0]
        centre_x = (box.xMin() + box.xMax()) / 2 / dbu
        centre_y = (box.yMin() + box.yMax()) / 2 / dbu
        pins[bterm.getName()] = {
            "pin": bterm.getName(), "direction": bterm.getIoType().lower(), "side": side,
            "layer": box.getTechLayer().getName(),
            "position_um": round(centre_y if side in ("east", "west") else centre_x, 3),
            "x_um": round(centre_x, 3), "y_um": round(centre_y, 3),
            "rect_um": [round(value / dbu, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]}
    return pins, (die.xMax() - die.xMin()) / dbu, (die.yMax() - die.yMin()) / dbu


def listed_order(side, pins):
    reverse = side == "east"
    return sorted(pins, key=lambda pin: pin["position_um"], reverse=reverse)


# Runs of pins for the document: a bus, or buses interleaved bit by bit, at
# one pitch in one direction.
def bus_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(ordered):
    result = []
    index = 0
    while index < len(ordered):
        best = (1, 1)
        for period in (2, 1):
            names = [bus_bit(pin["pin"]) for pin in ordered[index:]]
            if len(names) < 2 * period or any(bit is None for _, bit in names[:period]) \
                    or len({bus for bus, _ in names[:period]}) != period:
                continue
            step = names[period][1] - names[0][1] if names[period][0] == names[0][0] else None
            if step not in (1, -1):
                continue
            length = period
            while length < len(names) and names[length][0] == names[length - period][0] \
                    and names[length][1] == names[length - period][1] + step:
                length += 1
            length -= length % period
            if length // period >= 2 and length > best[1]:
                best = (period, length)
        period, length = best
        group = ordered[index:index + length]
        positions = [pin["position_um"] for pin in group]
        pitch = abs(positions[1] - positions[0]) if len(group) > 1 else ""
        if len(group) > 2 and any(abs(abs(b - a) - pitch) > 1e-3 for a, b in zip(positions, positions[1:])):
            pitch = "varies"
        buses = []
        for offset in range(period):
            members = [bus_bit(pin["pin"]) for pin in group[offset::period]]
            if members[0][1] is None:
                buses.append(members[0][0])
            else:
                buses.append(f"{members[0][0]}[{members[0][1]}:{members[-1][1]}]" if len(members) > 1
                             else f"{members[0][0]}[{members[0][1]}]")
        result.append({"pins": ", ".join(buses) + (" interleaved" if period > 1 else ""), "count": len(group),
                       "layer": group[0]["layer"], "first": positions[0], "last": positions[-1],
                       "pitch": pitch, "directions": sorted({pin["direction"] for pin in group})})
        index += length
    return result


def check_level(name, block_pins, order, lef_pins):
    problems = []
    listed = [pin for edge in order for pin in edge["pins"]]
    if sorted(listed) != sorted(block_pins):
        missing = sorted(set(block_pins) - set(listed))
        extra = sorted(set(listed) - set(block_pins))
        problems.append(f"ports not in the pin order {missing[:4]}, pin order names not ports {extra[:4]}")
    for edge in order:
        placed = [pin for pin in block_pins.values() if pin["side"] == edge["side"]]
        ordered = [pin["pin"] for pin in listed_order(edge["side"], placed)]
        if ordered != edge["pins"]:
            first = next((k for k, (a, b) in enumerate(zip(ordered, edge["pins"])) if a != b),
                         min(len(ordered), len(edge["pins"])))
            problems.append(f"{edge['side']} edge differs from the pin order at pin {first + 1}")
        layers = {pin["layer"] for pin in placed}
        if layers != {edge["layer"]}:
            problems.append(f"{edge['side']} edge pins on {sorted(layers)}, not {edge['layer']}")
    if lef_pins is not None:
        for pin in block_pins.values():
            if pin["pin"] not in lef_pins:
                problems.append(f"{pin['pin']} is not in the LEF")
                continue
            layer, rect = lef_pins[pin["pin"]]
            if layer != pin["layer"] or any(abs(a - b) > 1e-3 for a, b in zip(rect, pin["rect_um"])):
                problems.append(f"{pin['pin']} is at {layer} {rect} in the LEF, {pin['layer']} {pin['rect_um']} "
                                "in the database")
        if len(lef_pins) != len(block_pins):
            problems.append(f"the LEF has {len(lef_pins)} signal pins, the database {len(block_pins)}")
    if problems:
        raise HandoffError(f"{name}: " + "; ".join(problems[:6]))


def main():
    parser = argparse.ArgumentParser(description="pin orders")
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--slice-odb", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--pins-dir", default=os.path.join(common.ROOT, "flow", "pins"))
    parser.add_argument("--out", required=True)
    arguments = common.arguments(parser)
    script = os.path.abspath(__file__)
    try:
        for name, what in [(arguments.top_odb, "top database"), (arguments.slice_odb, "slice database"),
                           (arguments.slice_lef, "slice abstract")]:
            common.need_file(name, what)
        stamps = [common.stamp(name) for name in (arguments.top_odb, arguments.slice_odb, arguments.slice_lef)]
        levels = []
        for design, database, lef in (("mfib_slice", arguments.slice_odb, arguments.slice_lef),
                                      ("mfib", arguments.top_odb, None)):
            say(TAG, f"reading {database}")
            block = load(database)
            if block.getName() != design:
                raise HandoffError(f"{database} holds {block.getName()}, not {design}")
            pins, width, height = pins_of(block)
            order = read_order(common.need_file(os.path.join(arguments.pins_dir, f"{design}.pins"), "pin order"))
            check_level(design, pins, order, read_lef(lef, design) if lef else None)
            say(TAG, f"{design}: {len(pins)} signal pins on {len(order)} edges, in the order of "
                f"flow/pins/{design}.pins{' and as in its LEF' if lef else ''}")
            levels.append({"design": design, "pins": pins, "order": order, "width": width, "height": height})

        text = common.rst_header(script, stamps)
        text += "Pin orders\n==========\n\n"
        text += ("Both levels place their pins from an order file in ``flow/pins``, which is written once and kept "
                 "for every instance. The tables give each edge in the order of that file, as runs of pins at one "
                 "pitch. Positions are the pin centres along the edge, in um from the die's lower left corner, "
                 "which is x for the south edge and y for the east and west edges. Every pin of a run is on the "
                 "same layer. The CSV files beside this page list every pin with its rectangle.\n\n")
        titles = {"mfib_slice": "Slice (mfib_slice)", "mfib": "Top (mfib)"}
        notes = {
            "mfib_slice": ("The walk bus, the strap, the clock and the reset are on the east edge, which faces the "
                           "spine, in the spine's order from north to south. Each ``walk_in`` bit lies beside the "
                           "``walk_out`` bit of the same number, so a hop along the spine from one slice's "
                           "``walk_out`` to the next slice's ``walk_in`` runs straight. The test pins are on the "
                           "south edge. In the top, slices 3 to 5 are mirrored about their vertical axis, so their "
                           "spine edge faces west with the same order from north to south."),
            "mfib": ("The request and result buses are on the south edge in the ingress pipeline's bit order. The "
                     "request runs from ``req_data[95]`` at the west to the spine axis, where ``clk`` and "
                     "``rst_n`` sit, and the result continues from there to ``rsp_data[0]``. The test pins are on "
                     "the west edge beside the TAP, from the south, with each chain's ``scan_in`` beside its "
                     "``scan_out``."),
        }
        for level in levels:
            design = level["design"]
            title = titles[design]
            text += f"{title}\n{'-' * len(title)}\n\n"
            text += (f"The die is {level['width']:.3f} x {level['height']:.3f} um. {notes[design]}\n\n")
            rows = []
            for edge in level["order"]:
                placed = listed_order(edge["side"], [pin for pin in level["pins"].values()
                                                     if pin["side"] == edge["side"]])
                for run in runs(placed):
                    pitch = run["pitch"] if isinstance(run["pitch"], str) else f"{run['pitch']:.3f}"
                    rows.append([edge["side"], DIRECTIONS[edge["side"]], f"``{run['pins']}``", run["count"],
                                 "/".join(run["directions"]), run["layer"], f"{run['first']:.3f}",
                                 f"{run['last']:.3f}", pitch if run["count"] > 1 else ""])
            text += common.rst_table(["Side", "Listed", "Pins", "Count", "Direction", "Layer", "First (um)",
                                      "Last (um)", "Pitch (um)"], rows, [8, 12, 30, 7, 9, 7, 9, 9, 9]) + "\n"
            csv_rows = []
            for edge in level["order"]:
                placed = listed_order(edge["side"], [pin for pin in level["pins"].values()
                                                     if pin["side"] == edge["side"]])
                for position, pin in enumerate(placed, 1):
                    csv_rows.append({"side": pin["side"], "order": position, "pin": pin["pin"],
                                     "direction": pin["direction"], "layer": pin["layer"],
                                     "position_um": pin["position_um"], "x_min_um": pin["rect_um"][0],
                                     "y_min_um": pin["rect_um"][1], "x_max_um": pin["rect_um"][2],
                                     "y_max_um": pin["rect_um"][3]})
            common.write_csv(os.path.join(arguments.out, f"pins_{design}.csv"),
                             f"Generated by {common.generator(script)} from {common.source_line(stamps)}",
                             ["side", "order", "pin", "direction", "layer", "position_um", "x_min_um", "y_min_um",
                              "x_max_um", "y_max_um"], csv_rows, TAG)
        text += ("In ``pins_mfib.csv`` and ``pins_mfib_slice.csv``, ``order`` counts from 1 along each edge in the "
                 "direction of the table, and the rectangle is the pin shape in um.\n")
        common.write_text(os.path.join(arguments.out, "pins.rst"), text, TAG)
    except HandoffError as error:
        print(f"PIN ORDER FAIL: {error}", flush=True)
        sys.exit(1)
    print(f"PIN ORDER PASS: {sum(len(level['pins']) for level in levels)} pins", flush=True)


main()
