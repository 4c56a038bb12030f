# Scan chain description for the test team

import argparse
import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402
from common import HandoffError, say  # noqa: E402

TAG = "scan"
PASSING = ("BUF", "HB", "INV", "CKINV")
INVERTING = ("INV", "CKINV")
CONTROLLER_RTL = ["rtl/mfib_clock_controller.sv", "rtl/mfib_clock_mux.sv", "rtl/mfib_clock_gate.sv",
                  "rtl/mfib_sync.sv"]
CONTROLLER_BENCH = "scripts/handoff/controller_timing_tb.sv"
CORE_ROOT = "u_clock_controller.u_clock_mux.u_select"


# chain reports

def read_slice_report(name):
    chains = {}
    current = None
    with open(name) as report:
        for line in report:
            summary = re.match(r"^(\d+)\s+(\d+)\s+(inverted|true)\s", line)
            if summary and current is None:
                chains[int(summary.group(1))] = {"length": int(summary.group(2)), "parity": summary.group(3),
                                                 "flops": [], "latch": None}
                continue
            start = re.match(r"^chain (\d+): scan_in\[(\d+)\]", line)
            if start:
                current = int(start.group(1))
                continue
            flop = re.match(r"^\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if flop and current is not None:
                chains[current]["flops"].append(common.unescape(flop.group(4)))
                continue
            latch = re.match(r"^\s+(\S+) -> scan_out\[(\d+)\]", line)
            if latch and current is not None:
                chains[current]["latch"] = common.unescape(latch.group(1))
    if not chains:
        raise HandoffError(f"no chains in {name}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"] or chain["latch"] is None:
            raise HandoffError(f"{name}: chain {index} lists {len(chain['flops'])} flops of {chain['length']}"
                               f"{'' if chain['latch'] else ' and no lockup latch'}")
    return chains


def read_top_report(name):
    chains = {}
    current = None
    with open(name) as report:
        for line in report:
            summary = re.match(r"^(\d+)\s+(\d+)\s+(inverted|true)\s+(\d+)\s+(\d+)\s", line)
            if summary and current is None:
                chains[int(summary.group(1))] = {"length": int(summary.group(2)), "parity": summary.group(3),
                                                 "slice_flops": int(summary.group(4)),
                                                 "top_flops": int(summary.group(5)), "segments": [], "flops": []}
                continue
            start = re.match(r"^chain (\d+): scan_in\[(\d+)\]", line)
            if start:
                current = int(start.group(1))
                continue
            segment = re.match(r"^\s+slice (\S+) chain (\d+), (\d+) flops", line)
            if segment and current is not None:
                chains[current]["segments"].append((common.unescape(segment.group(1)), int(segment.group(2)),
                                                    int(segment.group(3))))
                continue
            flop = re.match(r"^\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if flop and current is not None:
                chains[current]["flops"].append(common.unescape(flop.group(4)))
    if len(chains) != 32:
        raise HandoffError(f"{name}: {len(chains)} chains, not 32")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["top_flops"] or not chain["segments"]:
            raise HandoffError(f"{name}: chain {index} lists {len(chain['flops'])} top flops of {chain['top_flops']}")
    return chains


# netlist tracing

def passing(inst):
    return inst.getMaster().getName().startswith(PASSING)


def inverting(inst):
    return inst.getMaster().getName().startswith(INVERTING)


def output_iterm(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        raise HandoffError(f"{common.unescape(inst.getName())} has {len(outputs)} outputs")
    return outputs[0]


def reached(net):
    """Input pins and output ports that a net reaches through buffers and inverters, each with its inversions."""
    sinks, seen, todo = [], set(), [(net, 0)]
    while todo:
        net, inversions = todo.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if passing(inst):
                todo.append((output_iterm(inst).getNet(), inversions + inverting(inst)))
            else:
                sinks.append((iterm, inversions))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                sinks.append((bterm, inversions))
    return sinks


def clock_root(iterm, cache):
    """The cell pin or port at the start of the buffers that drive a clock pin, and the inversions on the way."""
    net = iterm.getNet()
    inversions = 0
    path = []
    while True:
        if net is None:
            raise HandoffError(f"clock pin {common.unescape(iterm.getInst().getName())}/CLK has no net")
        if net.getName() in cache:
            root, more = cache[net.getName()]
            inversions += more
            break
        path.append((net.getName(), inversions))
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
        if ports:
            root = "port " + ports[0].getName()
            break
        if len(drivers) != 1:
            raise HandoffError(f"clock net {common.unescape(net.getName())} has {len(drivers)} drivers")
        inst = drivers[0].getInst()
        if not passing(inst):
            root = f"{common.unescape(inst.getName())}/{drivers[0].getMTerm().getName()}"
            break
        inversions += inverting(inst)
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        net = inputs[0].getNet()
    for name, before in path:
        cache[name] = (root, inversions - before)
    return root, inversions


def load(name):
    database = odb.dbDatabase.create()
    odb.read_db(database, name)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise HandoffError(f"{name} holds no design")
    return chip.getBlock()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def microns(block, point, transform=None):
    point = odb.Point(*point)
    if transform is not None:
        transform.apply(point)
    dbu = block.getDbUnitsPerMicron()
    return round(point.x() / dbu, 3), round(point.y() / dbu, 3)


def element(inst, cells, inversions_before, clock):
    master = inst.getMaster().getName()
    cell = cells.get(master)
    if cell is None or cell["kind"] not in ("flop", "latch"):
        raise HandoffError(f"{common.unescape(inst.getName())} is a {master}, not a flop or latch of the kit")
    output = "QN" if "QN" in cell["outputs"] else "Q"
    return {"instance": common.unescape(inst.getName()), "cell": master, "kind": cell["kind"],
            "edge": cell.get("edge"), "open": cell.get("open"), "output": output,
            "inverts": common.shift_inverts(cell, output), "wire_inversions": inversions_before,
            "clock_root": clock[0], "clock_inversions": clock[1], "centre": centre(inst)}


def trace_slice(block, cells, index):
    """Slice chain index from scan_in to scan_out, in shift order."""
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None:
        raise HandoffError(f"slice has no port scan_in[{index}]")
    net = port.getNet()
    items = []
    cache = {}
    while True:
        sinks = [(sink, inversions) for sink, inversions in reached(net)
                 if isinstance(sink, odb.dbBTerm) and sink.getName().startswith("scan_out[")
                 or isinstance(sink, odb.dbITerm) and (sink.getMTerm().getName() == "SI"
                                                       or sink.getInst().getMaster().getName().startswith("DLL"))]
        if len(sinks) != 1:
            names = [sink.getName() if isinstance(sink, odb.dbBTerm) else
                     f"{common.unescape(sink.getInst().getName())}/{sink.getMTerm().getName()}" for sink, _ in sinks]
            raise HandoffError(f"slice chain {index}: net {common.unescape(net.getName())} reaches {len(sinks)} "
                               f"chain inputs {names[:4]}")
        sink, inversions = sinks[0]
        if isinstance(sink, odb.dbBTerm):
            if sink.getName() != f"scan_out[{index}]":
                raise HandoffError(f"slice chain {index} ends at {sink.getName()}")
            return items, inversions
        inst = sink.getInst()
        clock = clock_root(inst.findITerm("CLK"), cache)
        items.append(element(inst, cells, inversions, clock))
        net = output_iterm(inst).getNet()
        if len(items) > 100000:
            raise HandoffError(f"slice chain {index} does not end")


def trace_top(block, cells, index, cache):
    """Top chain index: slice chains as whole segments, top flops one by one."""
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    items = []
    while True:
        sinks = [(sink, inversions) for sink, inversions in reached(net)
                 if isinstance(sink, odb.dbBTerm) and sink.getName().startswith("scan_out[")
                 or isinstance(sink, odb.dbITerm) and (
                     sink.getMTerm().getName() == "SI"
                     or sink.getInst().getMaster().isBlock() and sink.getMTerm().getName().startswith("scan_in["))]
        if len(sinks) != 1:
            raise HandoffError(f"top chain {index}: net {common.unescape(net.getName())} reaches {len(sinks)} "
                               "chain inputs")
        sink, inversions = sinks[0]
        if isinstance(sink, odb.dbBTerm):
            if sink.getName() != f"scan_out[{index}]":
                raise HandoffError(f"top chain {index} ends at {sink.getName()}")
            return items, inversions
        inst = sink.getInst()
        if inst.getMaster().isBlock():
            pin = sink.getMTerm().getName()
            chain = int(pin[8:-1])
            clock = clock_root(inst.findITerm("clk"), cache)
            items.append({"slice": common.unescape(inst.getName()), "slice_chain": chain,
                          "wire_inversions": inversions, "clock_root": clock[0], "clock_inversions": clock[1],
                          "transform": inst.getTransform()})
            net = inst.findITerm(f"scan_out[{chain}]").getNet()
        else:
            clock = clock_root(inst.findITerm("CLK"), cache)
            items.append(element(inst, cells, inversions, clock))
            net = output_iterm(inst).getNet()
        if len(items) > 100000:
            raise HandoffError(f"top chain {index} does not end")


# clock controller cycle counts, from its RTL

def controller_counts(work, rtl_root):
    os.makedirs(work, exist_ok=True)
    binary = os.path.join(work, "controller_timing.vvp")
    sources = [os.path.join(common.ROOT, CONTROLLER_BENCH)] + [os.path.join(rtl_root, name) for name in CONTROLLER_RTL]
    for name in sources:
        common.need_file(name, "source")
    common.run(["iverilog", "-g2012", "-o", binary, "-s", "controller_timing_tb"] + sources
               + common.cell_models(), os.path.join(work, "controller_timing_build.log"), TAG)
    text = common.run(["vvp", "-n", binary], os.path.join(work, "controller_timing.log"), TAG)
    if "ERROR" in text or "DONE" not in text:
        raise HandoffError("the clock controller bench did not finish:\n" + text[-2000:])
    counts = {}
    for match in re.finditer(r"^MEASURE (\w+)((?: \d+)*)\s*$", text, re.M):
        counts[match.group(1)] = [int(value) for value in match.group(2).split()]
    expected = ["reset_release_edges", "reset_assert_edges", "func_edges", "test_mode_edges", "scan_enable_edges",
                "entry_core_edges", "shift_core_edges_for_4_scan_cycles", "capture_pulses_one", "capture_pulses_two",
                "exit_scan_enable_edges", "exit_reset_edges", "exit_reset_end_edges", "exit_test_mode_edges",
                "exit_core_edges"]
    missing = [name for name in expected if name not in counts]
    if missing:
        raise HandoffError(f"the clock controller bench reported no {', '.join(missing)}")
    if counts["func_edges"] != list(range(1, 11)):
        raise HandoffError(f"clk does not pass every edge in func: {counts['func_edges']}")
    if counts["shift_core_edges_for_4_scan_cycles"] != [4]:
        raise HandoffError("the core clock does not follow scan_clk alone in shift")
    if len(counts["capture_pulses_one"]) != 1 or len(counts["capture_pulses_two"]) != 2 \
            or counts["capture_pulses_two"][1] != counts["capture_pulses_two"][0] + 1:
        raise HandoffError(f"capture pulses {counts['capture_pulses_one']} and {counts['capture_pulses_two']}")
    if counts["scan_enable_edges"][0] <= counts["entry_core_edges"][-1]:
        raise HandoffError(f"the scan enable opens at edge {counts['scan_enable_edges'][0]}, not after the last "
                           f"clk edge {counts['entry_core_edges'][-1]} at test-mode entry")
    if counts["exit_scan_enable_edges"][0] >= counts["exit_core_edges"][0]:
        raise HandoffError(f"the scan enable shuts at edge {counts['exit_scan_enable_edges'][0]}, not before clk "
                           f"returns at edge {counts['exit_core_edges'][0]}")
    say(TAG, "clock controller: first capture pulse at clk edge "
        f"{counts['capture_pulses_one'][0]} after scan_en falls, two pulses at {counts['capture_pulses_two']}")
    return {name: values for name, values in counts.items()}


# sign-off settings of the scan ports

def scan_settings(configuration):
    with open(configuration, "rb") as text:
        settings = tomllib.load(text)
    included = settings.get("include")
    entries = {"clock": [], "port": []}
    for source in ([os.path.join(common.ROOT, included)] if included else []) + [configuration]:
        with open(source, "rb") as text:
            part = tomllib.load(text)
        entries["clock"] += part.get("timing", {}).get("clock", [])
        entries["port"] += part.get("timing", {}).get("port", [])
    clocks = {}
    for clock in entries["clock"]:
        for name in clock["name"]:
            for mode in clock.get("modes", ["*"]):
                if "period_ns" in clock:
                    clocks[(name, mode)] = clock["period_ns"]
    budgets = {}
    for port in entries["port"]:
        if "shift" in port.get("modes", []) and any(name.startswith("scan_") for name in port["name"]):
            budgets["input_ns"] = port["input_ns"][1]
            budgets["output_ns"] = port["output_ns"][1]
    if ("scan_clk", "shift") not in clocks or ("clk", "capture") not in clocks or not budgets:
        raise HandoffError(f"{configuration} gives no scan_clk period in shift, clk period in capture or scan budget")
    return {"scan_clk_ns": clocks[("scan_clk", "shift")], "clk_ns": clocks[("clk", "capture")],
            "scan_input_ns": budgets["input_ns"], "scan_output_ns": budgets["output_ns"]}


# chain assembly

def describe_edge(item):
    if item["kind"] == "flop":
        edge = item["edge"]
        if item["clock_inversions"] % 2:
            edge = "falling" if edge == "rising" else "rising"
        return f"{edge} edge"
    level = item["open"]
    if item["clock_inversions"] % 2:
        level = "high" if level == "low" else "low"
    return f"open while the clock is {level}"


def build(arguments):
    cells = common.liberty_sequentials()
    slice_report = read_slice_report(arguments.slice_chains)
    top_report = read_top_report(arguments.top_chains)
    say(TAG, f"chain reports: {len(slice_report)} slice chains, {len(top_report)} top chains")

    # slice chains in the slice's own database
    say(TAG, f"reading {arguments.slice_odb}")
    slice_block = load(arguments.slice_odb)
    slice_chains = {}
    for index in sorted(slice_report):
        items, tail = trace_slice(slice_block, cells, index)
        flops = [item for item in items if item["kind"] == "flop"]
        latches = [item for item in items if item["kind"] == "latch"]
        names = [item["instance"] for item in flops]
        if names != slice_report[index]["flops"]:
            first = next(k for k, (a, b) in enumerate(zip(names + [""] * 9, slice_report[index]["flops"] + [""] * 9))
                         if a != b)
            raise HandoffError(f"slice chain {index} in the database differs from the chain report at flop {first + 1}")
        if len(latches) != 1 or items[-1] is not latches[0] or latches[0]["instance"] != slice_report[index]["latch"]:
            raise HandoffError(f"slice chain {index} does not end in its lockup latch {slice_report[index]['latch']}")
        roots = {item["clock_root"] for item in items}
        if roots != {"port clk"}:
            raise HandoffError(f"slice chain {index} is clocked from {sorted(roots)}, not the clk port alone")
        inversions = sum(item["inverts"] for item in items) + sum(item["wire_inversions"] for item in items) + tail
        parity = "inverted" if inversions % 2 else "true"
        if parity != slice_report[index]["parity"]:
            raise HandoffError(f"slice chain {index} is {parity} in the database, {slice_report[index]['parity']} "
                               "in the report")
        slice_chains[index] = {"items": items, "inversions": inversions}
    on_chains = {item["instance"] for chain in slice_chains.values() for item in chain["items"]}
    off_chains = [common.unescape(inst.getName()) for inst in slice_block.getInsts()
                  if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                  and common.unescape(inst.getName()) not in on_chains]
    if off_chains:
        raise HandoffError(f"{len(off_chains)} slice registers are on no chain, first {off_chains[0]}")
    say(TAG, f"slice chains traced: {sum(len(chain['items']) - 1 for chain in slice_chains.values())} flops, "
        f"{len(slice_chains)} lockup latches, every element on the clk port's tree")

    # top chains in the top's database
    say(TAG, f"reading {arguments.top_odb}")
    top_block = load(arguments.top_odb)
    cache = {}
    chains = []
    rows = []
    for index in range(32):
        items, tail = trace_top(top_block, cells, index, cache)
        report = top_report[index]
        segments = [(item["slice"], item["slice_chain"]) for item in items if "slice" in item]
        flops = [item for item in items if "slice" not in item]
        if segments != [(name, chain) for name, chain, _ in report["segments"]]:
            raise HandoffError(f"top chain {index}: slice chains {segments} in the database, "
                               f"{report['segments']} in the report")
        if [item["instance"] for item in flops] != report["flops"]:
            raise HandoffError(f"top chain {index}: top flops differ from the chain report")
        if any(item["kind"] != "flop" for item in flops):
            raise HandoffError(f"top chain {index} holds a top latch")
        if not flops or any("slice" in item for item in items[len(segments):]):
            raise HandoffError(f"top chain {index} does not end with top flops")

        position = 0
        inversions = 0
        chain_rows = []
        chain_segments = []
        for item in items:
            inversions += item["wire_inversions"]
            if "slice" in item:
                inner = slice_chains[item["slice_chain"]]
                flop_count = len(inner["items"]) - 1
                segment = {"kind": "slice chain", "slice": item["slice"], "slice_chain": item["slice_chain"],
                           "flops": flop_count, "first_position": position + 1,
                           "last_position": position + flop_count, "clock_root": item["clock_root"],
                           "clock_inversions": item["clock_inversions"]}
                for inner_item in inner["items"]:
                    inversions += inner_item["wire_inversions"]
                    full = f"{item['slice']}/{inner_item['instance']}"
                    x, y = microns(slice_block, inner_item["centre"], item["transform"])
                    edge = describe_edge({**inner_item, "clock_inversions": inner_item["clock_inversions"]
                                          + item["clock_inversions"]})
                    if inner_item["kind"] == "flop":
                        position += 1
                        chain_rows.append({"chain": index, "position": position, "element": "flop",
                                           "instance": full, "cell": inner_item["cell"], "slice": item["slice"],
                                           "slice_chain": item["slice_chain"], "clock": edge,
                                           "inversions_before": inversions, "x_um": x, "y_um": y})
                        inversions += inner_item["inverts"]
                    else:
                        segment["lockup_latch"] = {"instance": full, "cell": inner_item["cell"], "clock": edge}
                        chain_rows.append({"chain": index, "position": "", "element": "lockup latch",
                                           "instance": full, "cell": inner_item["cell"], "slice": item["slice"],
                                           "slice_chain": item["slice_chain"], "clock": edge,
                                           "inversions_before": inversions, "x_um": x, "y_um": y})
                        inversions += inner_item["inverts"]
                segment["clock"] = describe_edge({**inner["items"][0], "clock_inversions":
                                                  inner["items"][0]["clock_inversions"] + item["clock_inversions"]})
                chain_segments.append(segment)
            else:
                position += 1
                edge = describe_edge(item)
                if not chain_segments or chain_segments[-1]["kind"] != "top flops":
                    chain_segments.append({"kind": "top flops", "flops": 0, "first_position": position,
                                           "clock_root": item["clock_root"], "clock_inversions": item["clock_inversions"],
                                           "clock": edge})
                top = chain_segments[-1]
                top["flops"] += 1
                top["last_position"] = position
                if item["clock_root"] != top["clock_root"] or edge != top["clock"]:
                    raise HandoffError(f"top chain {index}: top flops on more than one clock")
                chain_rows.append({"chain": index, "position": position, "element": "flop",
                                   "instance": item["instance"], "cell": item["cell"], "slice": "",
                                   "slice_chain": "", "clock": edge, "inversions_before": inversions,
                                   "x_um": microns(top_block, item["centre"])[0],
                                   "y_um": microns(top_block, item["centre"])[1]})
                inversions += item["inverts"]
        inversions += tail
        length = position
        parity = "inverted" if inversions % 2 else "true"
        if length != report["length"] or parity != report["parity"]:
            raise HandoffError(f"top chain {index}: {length} flops, {parity} in the database; "
                               f"{report['length']}, {report['parity']} in the report")
        roots = {segment["clock_root"] for segment in chain_segments}
        if roots != {f"{CORE_ROOT}/Y"}:
            raise HandoffError(f"top chain {index} is clocked from {sorted(roots)}, not the clock controller")

        # Load and unload: the bit for the flop at position k enters scan_in
        # at shift L - k + 1 and leaves at scan_out after L - k shifts.
        for row in chain_rows:
            inverted_in = row["inversions_before"] % 2
            inverted_out = (inversions - row["inversions_before"]) % 2
            row["load_shift"] = length - row["position"] + 1 if row["position"] else ""
            row["load_inverted"] = ("yes" if inverted_in else "no") if row["position"] else ""
            row["unload_shift"] = length - row["position"] if row["position"] else ""
            row["unload_inverted"] = ("yes" if inverted_out else "no") if row["position"] else ""
            del row["inversions_before"]
        rows += chain_rows
        chains.append({"chain": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
                       "length": length, "parity": parity, "segments": [
                           {key: value for key, value in segment.items() if key not in ("clock_root", "clock_inversions")}
                           | {"clock_source": "core_clk (" + segment["clock_root"] + ")"} for segment in chain_segments],
                       "last_flop": chain_rows[-1]["instance"]})
    say(TAG, f"top chains traced: {len(chains)} chains of {min(c['length'] for c in chains)} to "
        f"{max(c['length'] for c in chains)} flops, each matching the chain report")

    # registers of the top on no chain, by the module they belong to
    on_chains = {row["instance"] for row in rows}
    off_chains = {}
    for inst in top_block.getInsts():
        master = inst.getMaster()
        name = common.unescape(inst.getName())
        if master.isSequential() and not master.isBlock() and name not in on_chains:
            key = (name.split(".")[0] if "." in name else name.split("[")[0], master.getName())
            off_chains[key] = off_chains.get(key, 0) + 1
    return chains, rows, slice_chains, off_chains


def write_outputs(arguments, chains, rows, slice_chains, off_chains, counts, settings):
    script = os.path.abspath(__file__)
    inputs = [arguments.top_odb, arguments.top_chains, arguments.slice_odb, arguments.slice_chains]
    stamps = [common.stamp(name) for name in inputs]
    header = {"generator": common.generator(script), "sources": stamps}
    out = arguments.out
    lengths = [chain["length"] for chain in chains]
    shift_ns = settings["scan_clk_ns"]
    clk_ps = round(settings["clk_ns"] * 1000)
    first = counts["capture_pulses_one"][0]
    second = counts["capture_pulses_two"][1]
    entry = counts["test_mode_edges"][0]
    last_clk_edge = counts["entry_core_edges"][-1]
    exit_clock = counts["exit_core_edges"][0]
    exit_reset = counts["exit_reset_edges"][0]
    exit_end = counts["exit_reset_end_edges"][0]
    exit_test_mode = counts["exit_test_mode_edges"][0]
    scan_enable = counts["scan_enable_edges"][0]
    exit_scan_enable = counts["exit_scan_enable_edges"][0]
    scan_en_low = second + 2
    flops = sum(lengths)

    procedure = {
        "shift_clock": {"port": "scan_clk", "period_ns": shift_ns, "input_budget_ns": settings["scan_input_ns"],
                        "output_budget_ns": settings["scan_output_ns"], "shifts_per_load": max(lengths)},
        "capture_clock": {"port": "clk", "period_ps": clk_ps,
                          "first_pulse_clk_edge_after_scan_en_falls": first,
                          "second_pulse_clk_edge_after_scan_en_falls": second,
                          "scan_en_low_clk_periods": scan_en_low},
        "enter": {"tap_instruction": "SCAN_CONFIG", "tap_code": "0100", "data_register_bits": 2,
                  "bit0": "test_mode", "bit1": "two capture pulses when 1, one when 0",
                  "last_core_clk_edge_from_clk": last_clk_edge, "scan_enable_from_clk_edge": scan_enable,
                  "note": "scan_clk parked low and scan_en high while test_mode is set"},
        "leave": {"tap_instruction": "SCAN_CONFIG with bit 0 = 0, or a TAP reset",
                  "scan_enable_off_at_clk_edge": exit_scan_enable,
                  "core_reset_from_clk_edge": exit_reset, "core_reset_until_clk_edge": exit_end,
                  "clk_resumes_at_clk_edge": exit_clock, "slice_test_mode_low_at_clk_edge": exit_test_mode},
    }
    common.write_json(os.path.join(out, "scan_chains.json"), header,
                      {"design": "mfib", "chains_total": len(chains), "flops_total": flops,
                       "cells_on_no_chain": [{"module": module, "cell": cell, "count": count}
                                             for (module, cell), count in sorted(off_chains.items())],
                       "procedure": procedure, "chains": chains}, TAG)
    columns = ["chain", "position", "element", "instance", "cell", "slice", "slice_chain", "clock", "load_shift",
               "load_inverted", "unload_shift", "unload_inverted", "x_um", "y_um"]
    common.write_csv(os.path.join(out, "scan_chains.csv"),
                     f"Generated by {common.generator(script)} from {common.source_line(stamps)}",
                     columns, rows, TAG)

    # document
    text = common.rst_header(script, stamps)
    text += "Scan chains\n===========\n\n"
    per_chain = {len([segment for segment in chain["segments"] if segment["kind"] == "slice chain"])
                 for chain in chains}
    if len(per_chain) != 1:
        raise HandoffError(f"chains hold {sorted(per_chain)} slice chains")
    per_chain = per_chain.pop()
    per_slice = len(slice_chains)
    last_rows = {}
    for row in rows:
        if row["position"] != "":
            last_rows[row["chain"]] = row
    tail_x = max(row["x_um"] for row in last_rows.values())
    words = {1: "one", 2: "two", 3: "three", 4: "four"}
    text += (f"The block holds {flops:,} scan flip-flops on {len(chains)} chains, each from ``scan_in[c]`` to "
             f"``scan_out[c]``. Chain c first runs through {words.get(per_chain, per_chain)} chains of the slices, "
             f"and then through flops of the top. The slice chains are taken {per_slice} a slice in walk order, so "
             f"chain c holds slice chains {per_chain}c to {per_chain}c + {per_chain - 1} (slice chain "
             f"{per_slice}k + j is chain j of slice k). Each slice chain ends in the slice's own lockup "
             f"latch. The top flops close every chain, and the last of them stands within {tail_x:.0f} um of the west "
             f"edge, so every ``scan_out`` is driven by a top flop through its port buffer. The chains hold "
             f"{min(lengths)} to "
             f"{max(lengths)} flops.\n\n")
    text += ("Every element of a chain is clocked by the core clock ``core_clk``, which leaves the clock "
             f"controller at ``{CORE_ROOT}/Y``. In shift it carries ``scan_clk``, and in capture it carries "
             "pulses of ``clk``. Every register of the slices is on a chain. These cells of the top are not, "
             "because they run on TCK or on the free ``clk``:\n\n")
    text += common.rst_table(["Module", "Cell", "Count"], [[f"``{module}``", cell, count] for (module, cell), count
                                                           in sorted(off_chains.items())], [40, 40, 20]) + "\n"

    text += "Shift and capture\n-----------------\n\n"
    text += ("You set test mode through the TAP and then drive the scan ports from the tester. Keep ``clk`` "
             "running at its period throughout, since the clock controller samples ``scan_en`` and the TAP's "
             "settings with it. The TAP applies SCAN_CONFIG on the falling edge of ``jtag_tck`` in Update-DR, and "
             "a TAP reset on the falling edge in Test-Logic-Reset. Clock edges below are rising edges of ``clk`` "
             "counted from the first one that samples that change (edge 1). A synchronizer whose first stage "
             "resolves late adds one edge. Outside test mode ``scan_en`` reaches no register, so it may toggle "
             "while the block runs lookups or MBIST.\n\n")
    steps = [
        ["1", "Reset the TAP with ``jtag_trst_n`` and apply the core reset (``rst_n``).",
         "``scan_clk`` low, ``scan_en`` low"],
        ["2", "Load instruction SCAN_CONFIG (IR 0100) and shift 2 bits: bit 0 = 1 sets test mode, bit 1 = 1 "
              "selects two capture pulses and 0 selects one. Update-DR applies them.",
         "``scan_en`` high, ``scan_clk`` parked low"],
        ["3", f"Wait until the controller has switched. It passes ``clk`` up to edge {last_clk_edge} after the "
              f"update, then closes the ``clk`` branch and opens the ``scan_clk`` branch. The registers' scan "
              f"enables follow ``scan_en`` from edge {scan_enable}, so the ``clk`` pulses that still pass take no "
              f"scan data. The slices see ``test_mode`` high from edge {entry}, and every SRAM enable is held off "
              f"while it is high.",
         f"at least {max(last_clk_edge, scan_enable) + 2} ``clk`` periods"],
        ["4", f"Shift: pulse ``scan_clk`` at up to {1000 / shift_ns:.0f} MHz ({shift_ns:g} ns). A load takes "
              f"{max(lengths)} shifts, which unload the previous response at the same time.",
         "``scan_en`` high"],
        ["5", f"Capture: park ``scan_clk`` low and drive ``scan_en`` low. The controller sees the fall through "
              f"its synchronizer and passes one ``clk`` pulse that rises at edge {first}, or two at edges "
              f"{first} and {second}, {clk_ps} ps apart.",
         f"``scan_en`` low for at least {scan_en_low} ``clk`` periods"],
        ["6", "Return to shift: drive ``scan_en`` high with ``scan_clk`` still low, then pulse ``scan_clk``.",
         f"``scan_en`` settled within {settings['scan_input_ns']:g} ns"],
        ["7", f"Leave test mode: SCAN_CONFIG with bit 0 = 0, or a TAP reset. The controller takes the registers' "
              f"scan enables off ``scan_en`` at edge {exit_scan_enable}, drives a core reset from edge {exit_reset} "
              f"to edge {exit_end}, passes ``clk`` again from edge {exit_clock}, and holds the slices' "
              f"``test_mode`` until edge {exit_test_mode}, so the reset clears the last pattern and the pattern "
              f"never writes the table.",
         "``scan_clk`` low, ``scan_en`` high or low"],
    ]
    text += common.rst_table(["Step", "What you do and what the block does", "Ports"], steps, [6, 70, 24]) + "\n"
    text += (f"The scan ports have {settings['scan_input_ns']:g} ns of each {shift_ns:g} ns shift cycle outside the "
             f"block. ``scan_in`` and ``scan_en`` must settle within {settings['scan_input_ns']:g} ns of the "
             f"``scan_clk`` rising edge, and the path from ``scan_out`` to the tester gets the last "
             f"{settings['scan_output_ns']:g} ns before the next rising edge. The block times these budgets from "
             "the mean clock arrival at its registers, in the shift mode of its constraints.\n\n")
    text += (f"The number of ``clk`` periods for which ``scan_en`` stays low covers the second pulse at edge "
             f"{second}, a late synchronizer, and the edge that the pulse's flops capture on. One tester cycle of "
             f"{shift_ns:g} ns with ``scan_en`` low is longer than that.\n\n")

    text += "Chains\n------\n\n"
    chain_table = []
    for chain in chains:
        slices = [segment for segment in chain["segments"] if segment["kind"] == "slice chain"]
        top = [segment for segment in chain["segments"] if segment["kind"] == "top flops"][0]
        chain_table.append([chain["chain"], chain["length"], chain["parity"],
                            ", ".join(f"{segment['slice']}:{segment['slice_chain']}" for segment in slices),
                            sum(segment["flops"] for segment in slices), top["flops"]])
    text += common.rst_table(["Chain", "Flops", "Parity", "Slice chains in shift order", "Slice flops", "Top flops"],
                             chain_table, [8, 8, 10, 50, 10, 10]) + "\n"
    text += ("Parity is \"inverted\" when ``scan_out`` shows the complement of the bit shifted in at ``scan_in``. "
             "Every scan flip-flop (SDFH) passes the bit on from QN, so it inverts the bit once. Buffers, and "
             "the lockup latches, do not invert.\n\n")

    text += "Slice chains\n------------\n\n"
    text += ("The six slices are one hardened block, so their chains are alike. Each slice chain j runs from the "
             "slice's ``scan_in[j]`` to its ``scan_out[j]`` and ends in the lockup latch ``scan_lockup_j``. The "
             "latch is open while the slice's clock is low. It holds the last flop's bit through the high phase, "
             "so the next element of the chain may be clocked late, by another branch of the tree, without losing "
             "the bit. The latch adds no shift cycle.\n\n")
    slice_table = []
    for index in sorted(slice_chains):
        items = slice_chains[index]["items"]
        latch = items[-1]
        slice_table.append([index, len(items) - 1, "inverted" if slice_chains[index]["inversions"] % 2 else "true",
                            items[0]["instance"], latch["instance"], latch["cell"]])
    text += common.rst_table(["Slice chain", "Flops", "Parity", "First flop", "Lockup latch", "Latch cell"],
                             slice_table, [10, 8, 10, 42, 16, 14]) + "\n"

    text += "Clocking of the segments\n------------------------\n\n"
    kinds = {}
    for row in rows:
        key = (row["element"], "slice" if row["slice"] else "top", row["cell"], row["clock"])
        kinds[key] = kinds.get(key, 0) + 1
    clock_table = [[element.capitalize(), "slice chain" if place == "slice" else "top flops", cell, clock, count]
                   for (element, place, cell, clock), count in sorted(kinds.items())]
    text += common.rst_table(["Element", "Segment", "Cell", "Clock at the element", "Count"], clock_table,
                             [14, 14, 26, 30, 10]) + "\n"
    text += ("Each slice chain is clocked on the rising edge of the slice's ``clk`` pin, which is ``core_clk`` "
             "through the top's tree, and its lockup latch is on the same branch as the chain's last flop. The "
             "top flops are clocked on the rising edge of ``core_clk`` through the top's tree. A chain passes "
             "from the top's tree into a slice only at ``scan_in`` ports or from another slice's latch, so the top "
             "needs no latch of its own. The edges are read from the cells' Liberty functions and the inversions "
             "of the clock tree in the final database.\n\n")

    text += "Files\n-----\n\n"
    text += ("``scan_chains.json`` holds each chain with its ports, length, parity and segments in shift order, "
             "each segment with its clock and lockup latch, and the settings above. ``scan_chains.csv`` lists "
             "every element in shift order, one a line after a comment line that names its generator.\n\n")
    files = [
        ["position", "1 at ``scan_in``, up to the chain length at ``scan_out``; empty for a latch"],
        ["instance", "hierarchical name, with ``/`` between a slice instance and the name inside the slice"],
        ["clock", "active edge of a flop, or the open level of a latch"],
        ["load_shift", "the shift (1 to the chain length) at which the bit for this flop enters at ``scan_in``"],
        ["load_inverted", "yes when you must shift in the complement of the value that the flop is to hold"],
        ["unload_shift", "the number of shifts after capture before the flop's value is at ``scan_out``"],
        ["unload_inverted", "yes when ``scan_out`` shows the complement of the value that the flop holds"],
        ["x_um, y_um", "centre of the cell in the block's coordinates"],
    ]
    text += common.rst_table(["Column", "Meaning"], files, [20, 80]) + "\n"
    text += ("The value that a flop holds is the complement of its QN output, which after a capture is the value "
             "of its D pin at the capture edge. Instance names are those "
             "of the final netlists, ``mfib`` for the top and ``mfib_slice`` for each slice, without the "
             "backslash of Verilog's escaped names.\n")
    common.write_text(os.path.join(out, "scan.rst"), text, TAG)


def main():
    parser = argparse.ArgumentParser(description="scan chain description")
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--slice-odb", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--signoff", default=os.path.join(common.ROOT, "signoff", "mfib.toml"))
    parser.add_argument("--rtl-root", default=common.ROOT)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    arguments = common.arguments(parser)
    try:
        for name, what in [(arguments.top_odb, "top database"), (arguments.top_chains, "top chain report"),
                           (arguments.slice_odb, "slice database"), (arguments.slice_chains, "slice chain report"),
                           (arguments.signoff, "sign-off configuration")]:
            common.need_file(name, what)
        settings = scan_settings(arguments.signoff)
        counts = controller_counts(arguments.work, arguments.rtl_root)
        chains, rows, slice_chains, off_chains = build(arguments)
        write_outputs(arguments, chains, rows, slice_chains, off_chains, counts, settings)
    except HandoffError as error:
        print(f"SCAN DESCRIPTION FAIL: {error}", flush=True)
        sys.exit(1)
    print(f"SCAN DESCRIPTION PASS: {len(chains)} chains, {len(rows)} elements", flush=True)


main()
