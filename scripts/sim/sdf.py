# Routed delays for the Icarus benches

import os
import re
import subprocess
import threading
import time

from common import (CELL_DIR, CELL_FILES, SEQUENTIAL_CELLS, CheckError, copy_netlist, need_file, path, say,
                    write_if_changed)
from netlist import read_module

CORNERS = {"SS": "ss", "FF": "ff"}
TIMESCALE = "`timescale 1ns / 1ps\n"
SLICE_MASTER = "mfib_slice"
IDENTIFIER = re.compile(r"[A-Za-z0-9_]")
VALUE = re.compile(r"\(\s*([^():\s]*)\s*(?::\s*([^():\s]*)\s*:\s*([^():\s]*)\s*)?\)")
VALUES = r"((?:\s*\([^()]*\))+)"


# Icarus looks an SDF instance up by splitting its name at every dot, so an
# escaped name that holds a dot cannot be found. The simulated netlist and the
# SDF both take a colon in its place.
def timed_name(name):
    return name.replace(".", ":")


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def escape(name):
    return "".join(character if IDENTIFIER.match(character) else "\\" + character for character in name)


# The kit's combinational models with a time precision of 1 ps. At the kit's
# 10 ps every annotated delay would be rounded to a multiple of 10 ps. A finer
# precision costs more than it gains: Icarus walks its list of pending times
# for every event it schedules, and at 1 fs a core cycle took half a second.
def timed_cell_models(build):
    models = []
    for name in CELL_FILES:
        text = open(need_file(os.path.join(CELL_DIR, name), "cell model")).read()
        text, count = re.subn(r"`timescale\s+1ns\s*/\s*10ps", TIMESCALE.strip(), text)
        if count == 0 or "`timescale" in text.replace(TIMESCALE.strip(), ""):
            raise CheckError(f"{name}: expected every cell under `timescale 1ns/10ps")
        target = os.path.join(build, name)
        write_if_changed(target, text)
        models.append(target)
    return models


# One value of an SDF triple, and the reduction over the conditions of an arc:
# the late column and the largest at SS, the early column and the smallest at FF.
def pick(corner, text):
    match = VALUE.fullmatch(text.strip())
    if not match:
        raise CheckError(f"unparsed SDF value {text}")
    if match[2] is None:
        numbers = [match[1]]
    else:
        numbers = [match[1], match[2], match[3]]
    numbers = [float(number) for number in numbers if number]
    if not numbers:
        return None
    return max(numbers) if corner == "ss" else min(numbers)


def reduce(corner, values):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return max(values) if corner == "ss" else min(values)


def values_of(text):
    return [match.group(0) for match in VALUE.finditer(text)]


class Level:
    def __init__(self, instances, ports, renamed):
        self.instances = instances
        self.ports = ports
        self.renamed = renamed

    def name(self, original):
        if original not in self.instances:
            return None
        return self.renamed.get(original, original)


class Prepared:
    def __init__(self):
        self.counts = dict.fromkeys(
            ["cells", "iopath", "iopath_zero", "iopath_conditional", "iopath_bus_bits", "iopath_no_rise_or_fall",
             "timing_checks", "library_mapped", "interconnect", "interconnect_into_slice",
             "interconnect_out_of_slice", "interconnect_between_slices", "interconnect_zero"], 0)
        self.errors = []

    def error(self, text):
        if len(self.errors) < 20:
            self.errors.append(text)
        else:
            self.errors[-1] = f"and more, last: {text}"


# Split an SDF pin path into its instances and the pin, with any bus index.
def split_pin(raw):
    parts = re.split(r"(?<!\\)/", raw)
    match = re.fullmatch(r"(.*?)(?<!\\)\[(\d+)\]", parts[-1])
    pin, index = (match[1], int(match[2])) if match else (parts[-1], None)
    return [unescape(part) for part in parts[:-1]], unescape(pin), index


def escape_port(net):
    match = re.fullmatch(r"(.*)\[(\d+)\]", net)
    return f"{escape(match[1])}[{match[2]}]" if match else escape(net)


def pin_text(instances, pin, index):
    text = "/".join(escape(instance) for instance in instances + [pin])
    return text if index is None else f"{text}[{index}]"


# The net of a slice-internal pin or bit of a bus pin, and whether it is a
# slice port. A bus pin is connected to a concatenation, most significant bit
# first, or to a whole bus.
def slice_net(slice_level, instance, pin, index):
    cell = slice_level.instances.get(instance)
    net = cell.pins.get(pin) if cell else None
    if net is not None and index is not None:
        if net.startswith("{"):
            bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
            net = bits[len(bits) - 1 - index] if index < len(bits) else None
        else:
            net = f"{net}[{index}]"
    return net, net in slice_level.ports


# Rewrite the flat SDF that OpenSTA wrote for one corner into what Icarus
# applies: one value for each transition in ns, every conditional arc of a cell
# folded into one unconditional arc, no timing checks, the SRAM's bus outputs
# as one path, instance names as in the simulated netlists, and every wire
# that crosses a slice boundary given as a wire from the slice port to the
# pin inside. Every entry that is dropped or changed is counted.
def prepare_sdf(source, target, corner, top, slice_level, tag):
    prepared = Prepared()
    counts = prepared.counts
    lines = open(need_file(source, "SDF")).read().splitlines()
    scale = None
    header = []
    cells = []
    interconnects = []
    row = 0

    # header up to the first cell
    while row < len(lines) and lines[row].strip() != "(CELL":
        line = lines[row].strip()
        match = re.fullmatch(r"\(TIMESCALE\s+(1|10|100)\s*(ps|ns)\)", line)
        if match:
            scale = int(match[1]) * (1e-3 if match[2] == "ps" else 1.0)
            line = "(TIMESCALE 1ns)"
        elif not re.fullmatch(r'\((DELAYFILE|SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION|DIVIDER|VOLTAGE|PROCESS|'
                              r'TEMPERATURE)\b.*', line):
            raise CheckError(f"{source}:{row + 1}: unparsed header line: {line}")
        header.append(line)
        row += 1
    if scale is None:
        raise CheckError(f"{source}: no TIMESCALE of 1, 10 or 100 ps or ns in the header")
    if "(DIVIDER /)" not in header:
        raise CheckError(f"{source}: the hierarchy divider is not /")

    # Every value is written in ns to the 1 ps precision of the timed models.
    def convert(value):
        return None if value is None else value * scale

    # cells, one entry a line as OpenSTA writes them
    while row < len(lines):
        line = lines[row].strip()
        if line == ")" and row == len(lines) - 1:
            break
        if line != "(CELL":
            raise CheckError(f"{source}:{row + 1}: expected a cell, found: {line}")
        celltype = re.fullmatch(r'\(CELLTYPE "(\S+)"\)', lines[row + 1].strip())
        instance = re.fullmatch(r"\(INSTANCE\s*(.*?)\s*\)", lines[row + 2].strip())
        if not celltype or not instance:
            raise CheckError(f"{source}:{row + 2}: unparsed cell header")
        row += 3
        depth = 1
        arcs = {}
        section = None
        condition = None
        while depth > 0:
            line = lines[row].strip()
            row += 1
            if line in ("(DELAY", "(ABSOLUTE"):
                depth += 1
                section = "delay"
            elif line == "(TIMINGCHECK":
                depth += 1
                section = "check"
            elif line == ")":
                depth -= 1
            elif section == "check":
                if not re.fullmatch(r"\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD)\b.*\)", line):
                    raise CheckError(f"{source}:{row}: unparsed timing check: {line}")
                counts["timing_checks"] += 1
            elif line.startswith("(COND "):
                condition = line
            elif line.startswith("(INTERCONNECT "):
                if instance[1]:
                    raise CheckError(f"{source}:{row}: INTERCONNECT inside instance {instance[1]}")
                match = re.fullmatch(r"\(INTERCONNECT\s+(\S+)\s+(\S+)" + VALUES + r"\s*\)", line)
                if not match:
                    raise CheckError(f"{source}:{row}: unparsed INTERCONNECT: {line}")
                interconnects.append((match[1], match[2], [convert(pick(corner, value))
                                                           for value in values_of(match[3])]))
            elif line.startswith("(IOPATH "):
                match = re.fullmatch(r"\(IOPATH\s+([^\s()]+)\s+(\S+)" + VALUES + r"\s*\)(\))?", line)
                if not match or bool(match[4]) != bool(condition):
                    raise CheckError(f"{source}:{row}: unparsed IOPATH, or one with an edge: {line}")
                values = [convert(pick(corner, value)) for value in values_of(match[3])]
                if len(values) == 1:
                    values = values * 2
                if len(values) != 2:
                    raise CheckError(f"{source}:{row}: IOPATH with {len(values)} values: {line}")
                output = match[2]
                bit = re.fullmatch(r"(.*?)(?<!\\)\[\d+\]", output)
                if bit:
                    output = bit[1]
                    counts["iopath_bus_bits"] += 1
                key = (match[1], output)
                arcs.setdefault(key, []).append(values)
                if condition:
                    counts["iopath_conditional"] += 1
                    condition = None
            else:
                raise CheckError(f"{source}:{row}: unparsed line in a cell: {line}")
        if condition:
            raise CheckError(f"{source}:{row}: COND without its IOPATH")
        if arcs:
            cells.append((celltype[1], instance[1], arcs))

    # Every cell of the netlists but the tie cells, which have no arc, must
    # have an entry.
    expected = {(name,) for name, cell in top.instances.items()
                if cell.master != SLICE_MASTER and not cell.master.startswith("TIE")}
    expected |= {(name, inner) for name, cell in top.instances.items() if cell.master == SLICE_MASTER
                 for inner, leaf in slice_level.instances.items() if not leaf.master.startswith("TIE")}
    written = {tuple(unescape(part) for part in re.split(r"(?<!\\)/", instance)) for _, instance, _ in cells}
    missing = sorted(expected - written)
    if missing:
        prepared.error(f"{len(missing)} cells of the netlists have no delay in {source}, first "
                       f"{'/'.join(missing[0])}")

    # cells, renamed and with one path for each arc
    body = []
    for celltype, instance, arcs in cells:
        parts = [unescape(part) for part in re.split(r"(?<!\\)/", instance)]
        names = resolve(parts, top, slice_level)
        if names is None:
            prepared.error(f"cell {unescape(instance)} ({celltype}) is not in the netlists")
            continue
        model = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", celltype)
        if model != celltype:
            counts["library_mapped"] += 1
        counts["cells"] += 1
        body += [" (CELL", f'  (CELLTYPE "{model}")', f"  (INSTANCE {'/'.join(escape(name) for name in names)})",
                 "  (DELAY", "   (ABSOLUTE"]
        for (source_pin, output), entries in arcs.items():
            rise = reduce(corner, [entry[0] for entry in entries])
            fall = reduce(corner, [entry[1] for entry in entries])
            if rise is None or fall is None:
                counts["iopath_no_rise_or_fall"] += 1
                prepared.error(f"{unescape(instance)}: {source_pin} to {output} has no rise or no fall delay")
                continue
            counts["iopath"] += 1
            if round(max(rise, fall) * 1000) == 0:
                counts["iopath_zero"] += 1
            body.append(f"    (IOPATH {source_pin} {output} ({rise:.3f}) ({fall:.3f}))")
        body += ["   )", "  )", " )"]

    # wires, with a slice boundary crossed at the slice port
    wires = []
    for driver, load, values in interconnects:
        if len(values) == 1:
            values = values * 2
        if len(values) != 2 or None in values:
            prepared.error(f"INTERCONNECT {driver} {load} has {len(values)} values")
            continue
        driver_path, driver_pin, driver_index = split_pin(driver)
        load_path, load_pin, load_index = split_pin(load)
        driver_slice = driver_path[0] if len(driver_path) == 2 else None
        load_slice = load_path[0] if len(load_path) == 2 else None
        driver_net = slice_net(slice_level, driver_path[1], driver_pin, driver_index) if driver_slice else (None, False)
        load_net = slice_net(slice_level, load_path[1], load_pin, load_index) if load_slice else (None, False)

        # A wire that leaves a slice or enters one, even the slice it left,
        # runs from the slice port on the load's side, or on the driver's
        # side for a load at the top, and carries the whole delay.
        if driver_slice == load_slice and (driver_slice is None or driver_net[0] == load_net[0]):
            start = (driver_path, driver_pin, driver_index)
        elif load_slice is not None:
            if not load_net[1]:
                prepared.error(f"{unescape(load)} is reached from {unescape(driver)} through no slice port")
                continue
            start = split_pin(escape_port(load_net[0]))
            start = ([load_slice], start[1], start[2])
            counts["interconnect_into_slice" if driver_slice is None else "interconnect_between_slices"] += 1
        else:
            if not driver_net[1]:
                prepared.error(f"{unescape(driver)} reaches {unescape(load)} through no slice port")
                continue
            start = split_pin(escape_port(driver_net[0]))
            start = ([driver_slice], start[1], start[2])
            counts["interconnect_out_of_slice"] += 1
        start_names = resolve(start[0], top, slice_level)
        load_names = resolve(load_path, top, slice_level)
        if start_names is None or load_names is None:
            prepared.error(f"INTERCONNECT {unescape(driver)} {unescape(load)} names an instance that is not in "
                           f"the netlists")
            continue
        if round(max(values) * 1000) == 0:
            counts["interconnect_zero"] += 1
        counts["interconnect"] += 1
        wires.append(f"    (INTERCONNECT {pin_text(start_names, start[1], start[2])} "
                     f"{pin_text(load_names, load_pin, load_index)} ({values[0]:.3f}) ({values[1]:.3f}))")

    # the top's cell carries every wire
    text = ["(DELAYFILE"] + [" " + line for line in header[1:]]
    if wires:
        text += [" (CELL", '  (CELLTYPE "mfib")', "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE"] + wires
        text += ["   )", "  )", " )"]
    text += body + [")"]
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as out:
        out.write("\n".join(text) + "\n")
    say(tag, f"{os.path.relpath(source, path('.'))}: {counts['cells']} cells with {counts['iopath']} IOPATH entries "
             f"({counts['iopath_zero']} below 0.5 ps, {counts['iopath_conditional']} conditional arcs folded, "
             f"{counts['iopath_bus_bits']} SRAM output bits joined, {counts['library_mapped']} LVT and SLVT cells "
             f"named by their RVT model), {counts['interconnect']} INTERCONNECT entries "
             f"({counts['interconnect_into_slice']} into a slice, {counts['interconnect_out_of_slice']} out of one, "
             f"{counts['interconnect_between_slices']} from a slice into a slice, {counts['interconnect_zero']} "
             f"below 0.5 ps), {counts['timing_checks']} timing checks left out")
    return prepared


# The simulated names of an instance path: a top instance, or a slice and an
# instance inside it. None when the netlists lack it.
def resolve(parts, top, slice_level):
    if not parts:
        return []
    first = top.name(parts[0])
    if first is None:
        return None
    if len(parts) == 1:
        return [first]
    if len(parts) != 2 or top.instances[parts[0]].master != SLICE_MASTER:
        return None
    inner = slice_level.name(parts[1])
    return None if inner is None else [first, inner]


# The simulated netlists and models of a timed bench, every one at 1 ns / 1 ps.
# Returns the sources and each level's instances under their simulated names.
def timed_sources(build, slice_netlist, top_netlist, tag):
    def timed_copy(name):
        text = re.sub(r"`timescale[^\n]*\n", "", open(need_file(name, "model")).read())
        target = os.path.join(build, os.path.basename(name))
        write_if_changed(target, TIMESCALE + text)
        return target

    sources = timed_cell_models(build) + [timed_copy(SEQUENTIAL_CELLS), path("tb/mfib_fault_pkg.sv"),
                                          timed_copy("tb/fakeram_256x64.sv")]
    levels = []
    for netlist, module, name in ((slice_netlist, "mfib_slice", "mfib_slice.v"), (top_netlist, "mfib", "mfib.v")):
        renamed = {}
        sources.append(copy_netlist(netlist, os.path.join(build, name), tag, rename=timed_name, renamed=renamed,
                                    header=TIMESCALE))
        ports, instances = read_module(netlist, module)
        levels.append(Level(instances, ports, renamed))
    say(tag, f"instances renamed for Icarus: {len(levels[0].renamed)} in the slice, {len(levels[1].renamed)} at "
             f"the top")
    return sources, levels[1], levels[0]


# The VPI task that applies a prepared SDF file
def build_apply_sdf(build, tag):
    source = need_file("tb/gate/apply_sdf.c", "VPI source")
    target = os.path.join(build, "apply_sdf.vpi")
    if os.path.isfile(target) and os.path.getmtime(target) > os.path.getmtime(source):
        return target
    log = os.path.join(build, "apply_sdf.log")
    with open(log, "w") as out:
        try:
            code = subprocess.run(["iverilog-vpi", "--name=apply_sdf", source], cwd=build, stdout=out,
                                  stderr=subprocess.STDOUT).returncode
        except FileNotFoundError:
            raise CheckError("iverilog-vpi is not installed")
    if code != 0 or not os.path.isfile(target):
        raise CheckError(f"iverilog-vpi could not build {target}, see {log}")
    say(tag, f"built {os.path.relpath(target, path('.'))}")
    return target


# Run a timed bench with its output line-buffered, so that the bench's
# progress lines show as they come, and count what the annotation reports:
# the summary of $apply_sdf and every error or warning of Icarus.
PROBLEM = re.compile(r"^(APPLY SDF ERROR|SDF ERROR|SDF WARNING|VPI error|ERROR:|Error:|sorry:|Warning:)")
SUMMARY = re.compile(r"APPLY SDF DONE \S+: CELLS (\d+) IOPATH (\d+) PATHS (\d+) INTERCONNECT (\d+) ERRORS (\d+)")


class Annotation:
    def __init__(self):
        self.summary = None
        self.problems = 0
        self.first_problems = []


def run_timed(command, log, tag, timeout, label=""):
    annotation = Annotation()
    say(tag, f"running {os.path.basename(command[0])}, log {os.path.relpath(log, path('.'))}")
    start = time.time()
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(["stdbuf", "-oL"] + command, cwd=path("."), stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, errors="replace")
        except FileNotFoundError:
            raise CheckError(f"stdbuf or {command[0]} is not installed")
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            out.write(line)
            summary = SUMMARY.search(line)
            if summary:
                annotation.summary = dict(zip(["cells", "iopath", "paths", "interconnect", "errors"],
                                              (int(value) for value in summary.groups())))
            elif PROBLEM.match(line):
                annotation.problems += 1
                if len(annotation.first_problems) < 5:
                    annotation.first_problems.append(line.rstrip())
            if line.startswith(f"[{tag}] "):
                print(f"[{tag}] {label}{line[len(tag) + 3:].rstrip()} ({time.time() - start:.0f} s)", flush=True)
            elif line.startswith(("[apply_sdf]", "APPLY SDF DONE")):
                print(f"[{tag}] {label}{line.rstrip()} ({time.time() - start:.0f} s)", flush=True)
        process.wait()
        watchdog.cancel()
    elapsed = time.time() - start
    if elapsed >= timeout:
        raise CheckError(f"{os.path.basename(command[0])} was stopped after {timeout} s, see {log}")
    say(tag, f"{os.path.basename(command[0])} finished in {elapsed:.1f} s with exit code {process.returncode}")
    return process.returncode, elapsed, annotation
