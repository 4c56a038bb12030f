# At-speed capture through the clock controller, final netlist against the RTL
#   python3 scripts/sim/capture_gate.py [--top-netlist FILE] [--slice-netlist FILE] [--top-chains FILE]
#                                       [--slice-chains FILE] [--build DIR] [--patterns N ...]
#                                       [--sdf-corner SS|FF ... --sdf FILE ...]

import argparse
import json
import os
import random
import re
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from capture_map import category, match_level, rtl_registers, stub
from common import (CheckError, ROOT, SRAM_FILES, build_text, cell_models, copy_netlist, finish, need_file, path, run,
                    say, tail, verilate, write_if_changed)
from netlist import read_module
from sdf import CORNERS, build_apply_sdf, prepare_sdf, run_timed, timed_name, timed_sources
from shift_sim import read_chains, verilog_name
from tap_codes import write_tap_codes

TAG = "capture"
CHAINS = 32
NON_SCAN = ("u_tap.", "u_clock_controller.")
RANDOM_LOADS = 2
PERIOD_PS = 943


# One entry a chain position: the netlist flop, the RTL registers behind it,
# and where it sits.
class Position:
    def __init__(self, chain, k, flop, instance, references, part, slice_index):
        self.chain = chain
        self.k = k
        self.flop = flop
        self.instance = instance
        self.references = references
        self.part = part
        self.slice_index = slice_index


def map_chains(args, build):
    slice_chains = read_chains(args.slice_chains)
    chains = read_chains(args.top_chains, slice_chains)
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{args.top_chains} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

    # RTL registers of each level, and the netlist flops that stand for them
    slice_design = json.load(open(need_file("designs/mfib_slice.json", "design description")))
    top_design = json.load(open(need_file("designs/mfib.json", "design description")))
    slice_raw, slice_opt, slice_groups, slice_constants = rtl_registers(
        "slice", slice_design["files"], "mfib_slice", build, TAG)
    top_files = [name for name in top_design["files"]
                 if name not in slice_design["files"] or name == "rtl/mfib_pkg.sv"]
    _, top_opt, top_groups, top_constants = rtl_registers(
        "top", top_files, "mfib", build, TAG, stub("mfib_slice", slice_raw))
    _, slice_instances = read_module(args.slice_netlist, "mfib_slice")
    _, top_instances = read_module(args.top_netlist, "mfib")
    slice_match = match_level("slice", slice_instances, slice_opt, slice_groups, slice_constants)
    top_match = match_level("top", top_instances, top_opt, top_groups, top_constants)

    positions = []
    on_chain = set()
    for c in range(CHAINS):
        for k, cell in enumerate(chains[c]["cells"], 1):
            if isinstance(cell, tuple):
                instance, flop = cell
                if flop not in slice_match:
                    raise CheckError(f"chain {c} flop {k}: {instance}.{flop} is no register of the slice netlist")
                references = [f"{instance}.{reference}" for reference in slice_match[flop]]
                part = category(slice_match[flop][0])
                slice_index = int(re.search(r"g_slice\[(\d+)\]", instance)[1])
            else:
                instance, flop = None, cell
                if flop not in top_match:
                    raise CheckError(f"chain {c} flop {k}: {flop} is no register of the top netlist")
                references = top_match[flop]
                part = category(references[0])
                slice_index = None
            if (instance, flop) in on_chain:
                raise CheckError(f"{flop} is on the chains twice")
            on_chain.add((instance, flop))
            positions.append(Position(c, k, flop, instance, references, part, slice_index))

    # Every register off the chains must be the TAP's or the clock controller's.
    slices = sorted({position.instance for position in positions if position.instance})
    off_chain = [flop for flop in top_match if (None, flop) not in on_chain and not flop.startswith(NON_SCAN)]
    off_chain += [f"{instance}.{flop}" for instance in slices for flop in slice_match if (instance, flop) not in on_chain]
    if off_chain:
        raise CheckError(f"{len(off_chain)} core registers are on no chain, first {off_chain[:3]}")
    say(TAG, f"{len(positions)} chain positions matched to RTL registers, {len(slices)} slices; the registers off "
             f"the chains are the TAP's and the clock controller's")
    constants = [(reference, value) for reference, value in top_constants.items() if value in "01"]
    constants += [(f"{instance}.{reference}", value) for instance in slices
                  for reference, value in slice_constants.items() if value in "01"]
    srams = [(instance, name) for instance in slices for name, cell in sorted(slice_instances.items())
             if cell.master == "fakeram_256x64"]
    return chains, positions, constants, srams


def hierarchical(reference):
    return "dut." + reference


# The chain map of each bench: probes of the flops' QN for the netlist, and
# tasks that read and write the registers for the RTL.
def write_maps(chains, positions, constants, netlist_target, rtl_target, timed=False, srams=()):
    longest = max(chains[c]["flops"] for c in range(CHAINS))
    header = [f"// Generated by scripts/sim/capture_gate.py from the chain reports",
              f"localparam int CHAINS = {CHAINS};",
              f"localparam int CHAIN_MAX = {longest};",
              "function automatic int chain_length(input int chain);",
              "  case (chain)"]
    header += [f"    {c}: return {chains[c]['flops']};" for c in range(CHAINS)]
    header += ["    default: return 0;", "  endcase", "endfunction"]

    # Preset the output of each SRAM in both benches, for a run without MBIST
    # or traffic. A forced variable keeps its value when released.
    def presets(reference):
        lines = ["task automatic preset_srams();"]
        for slice_instance, sram, word in srams:
            target = reference(slice_instance, sram)
            lines += [f"  force {target} = 64'h{word:016x};", f"  release {target};"]
        return lines + ["endtask"]

    # netlist: Q of each flop is the complement of its QN. Icarus rebuilds a
    # wide vector for every bit driven into it, so the timed bench reads the
    # flops in a task instead.
    simulated = timed_name if timed else lambda instance: instance
    name = lambda instance: verilog_name(simulated(instance))
    lines = list(header)
    first_top = next(p for p in positions if p.instance is None)
    first_slice = next(p for p in positions if p.instance is not None)
    lines.append(f"wire pulse_top = dut.{name(first_top.flop)}.CLK;")
    lines.append(f"wire pulse_slice = dut.{name(first_slice.instance)}.{name(first_slice.flop)}.CLK;")
    if timed:
        lines += ["task automatic read_state(output logic [CHAINS*CHAIN_MAX-1:0] state);", "  state = '0;"]
        for p in positions:
            owner = f"dut.{name(p.instance)}." if p.instance else "dut."
            lines.append(f"  state[{p.chain * longest + p.k - 1}] = ~{owner}{name(p.flop)}.QN;")
        lines.append("endtask")
    else:
        lines.append(f"wire [{CHAINS * longest - 1}:0] probe_qn;")
        for p in positions:
            owner = f"dut.{name(p.instance)}." if p.instance else "dut."
            lines.append(f"assign probe_qn[{p.chain * longest + p.k - 1}] = {owner}{name(p.flop)}.QN;")
        lines += ["task automatic read_state(output logic [CHAINS*CHAIN_MAX-1:0] state);",
                  "  state = ~probe_qn;",
                  "endtask"]
    lines += presets(lambda slice_instance, sram: f"dut.{name(slice_instance)}.{name(sram)}.rd_out")
    write_if_changed(netlist_target, "\n".join(lines) + "\n")

    # RTL: merged registers take the same bit, constant ones their constant
    lines = list(header)
    lines.append("wire pulse_top = dut.core_clk;")
    lines.append(f"wire pulse_slice = {hierarchical(first_slice.instance)}.clk;")
    lines += ["task automatic read_state(output logic [CHAINS*CHAIN_MAX-1:0] state);", "  state = '0;"]
    for p in positions:
        lines.append(f"  state[{p.chain * longest + p.k - 1}] = {hierarchical(p.references[0])};")
    lines += ["endtask", "task automatic write_state(input logic [CHAINS*CHAIN_MAX-1:0] state);"]
    for p in positions:
        for reference in p.references:
            lines.append(f"  {hierarchical(reference)} = state[{p.chain * longest + p.k - 1}];")
    for reference, value in constants:
        lines.append(f"  {hierarchical(reference)} = 1'b{value};")
    lines.append("endtask")
    lines += presets(lambda slice_instance, sram: f"{hierarchical(slice_instance)}.{sram}.rd_out")
    write_if_changed(rtl_target, "\n".join(lines) + "\n")
    return longest


# Read the states that a bench printed: kind -> index -> chain -> bits, with
# bit k-1 for flop k.
def read_log(log):
    states = {}
    pulses = {}
    done = None
    errors = []
    for line in open(log, errors="replace"):
        line = line.rstrip()
        match = re.fullmatch(r"(SNAPSHOT|ENTRY|LOADED|CAPTURED|UNLOAD) (\d+) (\d+) ([01x]*)", line)
        if match:
            states.setdefault(match[1], {}).setdefault(int(match[2]), {})[int(match[3])] = match[4]
            continue
        match = re.fullmatch(r"PULSES (\d+) (\d+) (\d+) (\d+) (\d+)", line)
        if match:
            pulses[int(match[1])] = (int(match[2]), int(match[3]), int(match[4]), int(match[5]))
            continue
        match = re.fullmatch(r"CAPTURE BENCH DONE ERRORS (\d+) CYCLES (\d+)", line)
        if match:
            done = (int(match[1]), int(match[2]))
            continue
        if "CAPTURE BENCH ERROR" in line:
            errors.append(line)
    return states, pulses, done, errors


# Turn the scan_out stream of an unload into flop values: sample u comes from
# flop L - u, complemented an odd number of times when u is even.
def unloaded(stream, length):
    bits = ["x"] * length
    for u in range(length):
        if stream[u] in "01":
            bits[length - 1 - u] = str(int(stream[u]) ^ (u % 2 == 0))
    return "".join(bits)


def differences(seen, expected, skip_unknown):
    count = 0
    first = None
    for k, (a, b) in enumerate(zip(seen, expected), 1):
        if skip_unknown and b == "x":
            continue
        if a != b:
            count += 1
            first = first or (k, a, b)
    return count, first


def build_netlist_bench(args, build):
    sources = cell_models() + [path(name) for name in SRAM_FILES]
    sources.append(copy_netlist(args.slice_netlist, os.path.join(build, "mfib_slice.v"), TAG))
    sources.append(copy_netlist(args.top_netlist, os.path.join(build, "mfib.v"), TAG))
    sources.append(path("tb/gate/mfib_capture_tb.sv"))
    return verilate("mfib_capture_tb", sources, build, TAG, includes=[build, path("tb/gate")])


def build_rtl_bench(build):
    design = json.load(open(need_file("designs/mfib.json", "design description")))
    sources = [path(name) for name in SRAM_FILES] + [need_file(name, "RTL file") for name in design["files"]]
    sources += [path("tb/gate/mfib_capture_tb.sv")] + cell_models()
    binary = os.path.join(build, "mfib_capture_tb.vvp")
    log = os.path.join(build, "iverilog.log")
    code, elapsed = run(["iverilog", "-g2012", "-DCAPTURE_RTL", f"-I{build}", f"-I{path('tb/gate')}",
                         "-s", "mfib_capture_tb", "-o", binary] + sources, log, TAG)
    if code != 0 or not os.path.isfile(binary):
        raise CheckError(f"iverilog could not build the RTL bench:\n{tail(log)}")
    return binary, elapsed


def in_parallel(jobs):
    results = [None] * len(jobs)
    failures = [None] * len(jobs)

    def work(i, job):
        try:
            results[i] = job()
        except CheckError as error:
            failures[i] = error

    threads = [threading.Thread(target=work, args=(i, job)) for i, job in enumerate(jobs)]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    for failure in failures:
        if failure:
            raise failure
    return results


def build_timed_bench(args, build):
    sources, top, slice_level = timed_sources(build, args.slice_netlist, args.top_netlist, TAG)
    sources.append(path("tb/gate/mfib_capture_tb.sv"))
    binary = os.path.join(build, "mfib_capture_tb.vvp")
    log = os.path.join(build, "iverilog.log")
    code, elapsed = run(["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-DMFIB_SDF", "-DCAPTURE_SDF",
                         f"-I{build}", f"-I{path('tb/gate')}", "-s", "mfib_capture_tb", "-o", binary] + sources,
                        log, TAG)
    if code != 0 or not os.path.isfile(binary):
        raise CheckError(f"iverilog could not build the timed bench:\n{tail(log)}")
    build_apply_sdf(build, TAG)
    return binary, elapsed, top, slice_level


# Every entry written must have been applied, with no error or warning from
# the task or from Icarus.
def annotation_problems(label, prepared, annotation):
    problems = []
    applied = annotation.summary or {}
    say(TAG, f"{label}annotation: {prepared['iopath']} IOPATH and {prepared['interconnect']} INTERCONNECT entries "
             f"written, {applied.get('iopath', 0)} IOPATH applied to {applied.get('paths', 0)} paths of "
             f"{applied.get('cells', 0)} cells, {applied.get('interconnect', 0)} INTERCONNECT applied, "
             f"{annotation.problems} errors or warnings"
             + (f", first: {annotation.first_problems[0]}" if annotation.problems else ""))
    if not applied:
        problems.append(f"{label}the bench printed no annotation summary")
    reported = max(annotation.problems, applied.get("errors", 0))
    if reported:
        problems.append(f"{label}the annotation reported {reported} error{'s' if reported > 1 else ''} or "
                        f"warning{'s' if reported > 1 else ''}" +
                        (f", first: {annotation.first_problems[0]}" if annotation.first_problems else ""))
    for kind in ("iopath", "interconnect"):
        if applied.get(kind, 0) != prepared[kind]:
            problems.append(f"{label}{applied.get(kind, 0)} of {prepared[kind]} {kind.upper()} entries applied")
    return problems


# Compare one netlist run with the RTL run, pattern by pattern
def compare(label, gate, gate_pulses, rtl, rtl_pulses, patterns, numbers, chains, positions, short):
    problems = []

    # the netlist against the RTL before test mode, at the snapshots of a run with traffic
    for kind, index, what in (("SNAPSHOT", 0, "lookups"), ("SNAPSHOT", 1, "writes"), ("ENTRY", 0, "test mode entry")):
        if kind == "SNAPSHOT" and short:
            continue
        wrong = compared = 0
        for c in range(CHAINS):
            count, first = differences(gate[kind][index][c], rtl[kind][index][c], True)
            wrong += count
            compared += len(rtl[kind][index][c]) - rtl[kind][index][c].count("x")
        say(TAG, f"{label}functional state at {what}: {compared} flops compared with the RTL, {wrong} differ")
        if wrong:
            problems.append(f"{label}{wrong} flops differ from the RTL at {what}")

    # loads, pulses, unloads and captures
    by_part = {}
    compared = 0
    for p, (name, bits, pulses) in enumerate(patterns):
        notes = []
        for side, states_seen in (("netlist", gate), ("RTL", rtl)):
            wrong = sum(differences(states_seen["LOADED"][p][c], bits[c], False)[0] for c in range(CHAINS))
            if wrong:
                notes.append(f"{wrong} flops of the {side} do not hold the load")
        for side, seen in (("netlist", gate_pulses), ("RTL", rtl_pulses)):
            if p not in seen or seen[p][:3] != (pulses, pulses, pulses):
                notes.append(f"{side} pulses at a top and a slice flop {seen.get(p, ('none',))[1:3]}, expected {pulses}")
            elif seen[p][3] != (pulses - 1) * PERIOD_PS:
                notes.append(f"{side} pulses {seen[p][3]} ps apart, expected {(pulses - 1) * PERIOD_PS}")
        unload_wrong = capture_wrong = 0
        first = None
        for c in range(CHAINS):
            length = chains[c]["flops"]
            unload = unloaded(gate["UNLOAD"][p][c], length)
            unload_wrong += differences(unload, gate["CAPTURED"][p][c], False)[0]
            count, where = differences(unload, rtl["CAPTURED"][p][c], False)
            capture_wrong += count
            compared += length
            if where and first is None:
                position = next(q for q in positions if q.chain == c and q.k == where[0])
                first = f"chain {c} flop {where[0]} ({position.references[0]}) unloaded {where[1]}, RTL {where[2]}"
        if unload_wrong:
            notes.append(f"{unload_wrong} unloaded bits differ from the flops after capture")
        if capture_wrong:
            notes.append(f"{capture_wrong} captured bits differ from the RTL, first {first}")

        # flops whose capture changed them, by slice and part
        changed = 0
        for q in positions:
            before = bits[q.chain][q.k - 1]
            after = rtl["CAPTURED"][p][q.chain][q.k - 1]
            if before != after:
                changed += 1
                owner = f"slice {q.slice_index}" if q.slice_index is not None else "top"
                key = (owner, q.part)
                by_part.setdefault(key, [0] * len(patterns))[p] += 1
        seen = gate_pulses.get(p, (0, "-", "-", "-"))
        plural = "s" if pulses > 1 else ""
        say(TAG, f"{label}pattern {numbers[p]} ({name}, {pulses} pulse{plural}): pulses at a top and a slice flop "
                 f"{seen[1]} and {seen[2]}" + (f", {seen[3]} ps apart" if pulses > 1 else "") +
                 f", {changed} flops changed by the capture; " +
                 ("; ".join(notes) if notes else "unload equals the RTL in every bit"))
        problems += [f"{label}pattern {numbers[p]}: {note}" for note in notes]

    # Every slice and the top must be reached in each part that carries data,
    # by the loads of valid lookups alone.
    slices = sorted({q.slice_index for q in positions if q.slice_index is not None})
    owners = [f"slice {k}" for k in slices] + ["top"]
    needed = {"slice": ["walk", "match", "node read", "result read"], "top": ["request", "spine", "result"]}
    parts = sorted({part for _, part in by_part})
    groups = {}
    for p, (name, _, _) in enumerate(patterns):
        groups.setdefault(name.split()[0], []).append(p)
    if "lookups" not in groups:
        problems.append(f"{label}no pattern loads valid lookups")
    for group, members in groups.items():
        say(TAG, f"{label}flops changed by the capture in the {group} patterns "
                 f"({', '.join(str(numbers[p]) for p in members)}):")
        say(TAG, "  " + "".join(f"{part:>12}" for part in parts) + "  owner")
        for owner in owners:
            counts = [sum(by_part.get((owner, part), [0] * len(patterns))[p] for p in members) for part in parts]
            say(TAG, "  " + "".join(f"{count:12d}" for count in counts) + f"  {owner}")
            reached = dict(zip(parts, counts))
            if group == "lookups":
                for part in needed["top" if owner == "top" else "slice"]:
                    if reached.get(part, 0) == 0:
                        problems.append(f"{label}no {part} flop of {owner} changed in a capture of valid lookups")
    return problems, compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/mfib/6_final.v")
    parser.add_argument("--slice-netlist", default="build/mfib_slice/6_final.v")
    parser.add_argument("--top-chains", default="build/mfib/reports/4_chains.txt")
    parser.add_argument("--slice-chains", default="build/mfib_slice/reports/8_chains.txt")
    parser.add_argument("--description", default="doc/test/mbist.json")
    parser.add_argument("--case", default="tests/cases/table.req")
    parser.add_argument("--snap-lookups", type=int, default=2692,
                        help="case row after which every stage holds a lookup")
    parser.add_argument("--snap-writes", type=int, default=1300,
                        help="case row after which every stage holds a configuration write")
    parser.add_argument("--build", default="build/checks/sim/capture")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, nargs="+",
                        help="run these of the eight patterns only (0 to 7, in the order printed)")
    parser.add_argument("--sdf-corner", nargs="+", choices=sorted(CORNERS), default=[],
                        help="run the netlist in Icarus with the routed delays of these corners")
    parser.add_argument("--sdf", nargs="+", default=[], help="OpenSTA's flat SDF of each corner, in the same order")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for one netlist run")
    args = parser.parse_args()
    if len(args.sdf) != len(args.sdf_corner):
        parser.error("give one --sdf file for each --sdf-corner")

    build = path(args.build)
    rtl_build = os.path.join(build, "rtl")
    gate_build = os.path.join(build, "timed" if args.sdf_corner else "gate")
    for folder in (build, rtl_build, gate_build):
        os.makedirs(folder, exist_ok=True)
    say(TAG, f"build folder {os.path.relpath(build, ROOT)}")

    # chain positions and the benches
    chains, positions, constants, srams = map_chains(args, build)
    words = random.Random(args.seed)
    presets = [(instance, name, words.getrandbits(64)) for instance, name in srams] if args.sdf_corner else []
    longest = write_maps(chains, positions, constants, os.path.join(gate_build, "capture_map.svh"),
                         os.path.join(rtl_build, "capture_map.svh"), bool(args.sdf_corner), presets)
    for folder in (rtl_build, gate_build):
        write_tap_codes(path(args.description), os.path.join(folder, "tap_codes.svh"))
    if args.sdf_corner:
        (rtl_binary, rtl_time), (gate_binary, gate_time, top, slice_level) = in_parallel(
            [lambda: build_rtl_bench(rtl_build), lambda: build_timed_bench(args, gate_build)])
    else:
        (rtl_binary, rtl_time), (gate_binary, gate_time) = in_parallel(
            [lambda: build_rtl_bench(rtl_build), lambda: build_netlist_bench(args, gate_build)])

    # each corner's SDF, in the names of the simulated netlists
    sdf_files = []
    preparations = {}
    for corner, source in zip(args.sdf_corner, args.sdf):
        target = os.path.join(gate_build, f"{corner}.sdf")
        prepared = prepare_sdf(need_file(source, f"{corner} SDF"), target, CORNERS[corner], top, slice_level, TAG)
        if prepared.errors:
            raise CheckError(f"{corner}: {len(prepared.errors)} SDF entries name no simulated instance or lack a "
                             f"delay, first: {'; '.join(prepared.errors[:3])}")
        sdf_files.append(target)
        preparations[corner] = prepared

    # functional states of the RTL, for the loads
    common = [f"+case={need_file(args.case, 'case')}", f"+snap_a={args.snap_lookups}", f"+snap_b={args.snap_writes}"]
    log = os.path.join(rtl_build, "snapshot.log")
    code, _ = run(["vvp", "-n", rtl_binary] + common, log, TAG)
    states, _, done, errors = read_log(log)
    if code != 0 or done is None or errors or len(states.get("SNAPSHOT", {})) != 2:
        raise CheckError(f"the RTL snapshot run failed:\n{tail(log)}")

    # loads: two functional states and two random ones, each with one and with two pulses
    generator = random.Random(args.seed)
    loads = []
    for index, name in ((0, "lookups"), (1, "writes")):
        bits = states["SNAPSHOT"][index]
        if any("x" in bits[c] for c in range(CHAINS)):
            unknown = sum(bits[c].count("x") for c in range(CHAINS))
            say(TAG, f"snapshot {name}: {unknown} unknown RTL bits loaded as 0")
        loads.append((name, {c: bits[c].replace("x", "0") for c in range(CHAINS)}))
    for r in range(RANDOM_LOADS):
        loads.append((f"random {r + 1}", {c: "".join(generator.choice("01") for _ in range(chains[c]["flops"]))
                                          for c in range(CHAINS)}))
    patterns = [(name, bits, pulses) for name, bits in loads for pulses in (1, 2)]
    numbers = list(range(len(patterns)))
    if args.patterns:
        if any(p < 0 or p >= len(patterns) for p in args.patterns) or len(set(args.patterns)) != len(args.patterns):
            raise CheckError(f"--patterns takes distinct numbers from 0 to {len(patterns) - 1}")
        numbers = sorted(args.patterns)
        patterns = [patterns[p] for p in numbers]
    slices = sorted({q.slice_index for q in positions if q.slice_index is not None})
    for name, bits in loads[:2]:
        valid = {}
        for q in positions:
            if q.slice_index is not None and re.search(r"(\.s\d_walk|^walk_out)\[161\]$", q.references[0].split(".u_slice.")[1]) \
                    and bits[q.chain][q.k - 1] == "1":
                valid[q.slice_index] = valid.get(q.slice_index, 0) + 1
        say(TAG, f"load {name}: valid walk words per slice (of 16 stage registers) "
                 + ", ".join(f"{k}: {valid.get(k, 0)}" for k in slices))
        if any(valid.get(k, 0) < 16 for k in slices):
            raise CheckError(f"the {name} load does not fill every stage of every slice; choose another case row")
    rows = []
    for _, bits, _ in patterns:
        for c in range(CHAINS):
            rows.append(bits[c].ljust(longest, "0")[::-1])
    write_if_changed(os.path.join(build, "patterns.mem"), "\n".join(rows) + "\n")
    write_if_changed(os.path.join(build, "pulses.mem"), "\n".join(f"{p:x}" for _, _, p in patterns) + "\n")
    plural = "s" if len(patterns) > 1 else ""
    say(TAG, f"{len(patterns)} pattern{plural}: " + ", ".join(f"{number} ({name} with {p} pulse{'s' if p > 1 else ''})"
                                                          for number, (name, _, p) in zip(numbers, patterns)))

    # the same sequence on every run
    run_args = common + [f"+patterns={os.path.join(build, 'patterns.mem')}",
                         f"+pulses={os.path.join(build, 'pulses.mem')}", f"+count={len(patterns)}"]
    if args.sdf_corner:
        run_args.append("+short_start")
    rtl_log = os.path.join(rtl_build, "capture.log")
    jobs = [lambda: run(["vvp", "-n", rtl_binary] + run_args, rtl_log, TAG)]
    gate_logs = []
    if args.sdf_corner:
        for corner, sdf_file in zip(args.sdf_corner, sdf_files):
            gate_log = os.path.join(gate_build, f"capture_{corner}.log")
            gate_logs.append((corner, gate_log))
            jobs.append(lambda sdf_file=sdf_file, gate_log=gate_log, corner=corner: run_timed(
                ["vvp", "-n", "-M", gate_build, "-m", "apply_sdf", gate_binary, f"+sdf={sdf_file}"] + run_args,
                gate_log, TAG, args.timeout, f"{corner} "))
    else:
        gate_log = os.path.join(gate_build, "capture.log")
        gate_logs.append(("", gate_log))
        jobs.append(lambda: run([gate_binary] + run_args + ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                                gate_log, TAG, timeout=args.timeout))
    results = in_parallel(jobs)
    rtl_code, rtl_run = results[0]
    rtl, rtl_pulses, rtl_done, rtl_errors = read_log(rtl_log)
    problems = []
    if rtl_code != 0 or rtl_done is None:
        problems.append(f"the RTL bench did not finish (exit {rtl_code}), see {os.path.relpath(rtl_log, ROOT)}")
    problems += [f"RTL: {line}" for line in rtl_errors[:5]]
    runs = []
    for (corner, gate_log), result in zip(gate_logs, results[1:]):
        label = f"{corner} " if corner else ""
        gate_code, gate_run = result[:2]
        gate, gate_pulses, gate_done, gate_errors = read_log(gate_log)
        if corner:
            problems += annotation_problems(label, preparations[corner].counts, result[2])
        if gate_code != 0 or gate_done is None:
            problems.append(f"{label}the netlist bench did not finish (exit {gate_code}), see "
                            f"{os.path.relpath(gate_log, ROOT)}")
        problems += [f"{label}netlist: {line}" for line in gate_errors[:5]]
        runs.append((corner, label, gate_log, gate, gate_pulses, gate_run, result[2] if corner else None))
    if problems:
        raise CheckError("; ".join(problems))

    summaries = []
    for corner, label, gate_log, gate, gate_pulses, gate_run, annotation in runs:
        notes = []

        # The tree must show the routed delays.
        if corner:
            applied = annotation.summary
            latency = re.search(r"(?m)^LATENCY (-?\d+) (-?\d+)$", open(gate_log, errors="replace").read())
            if not latency:
                problems.append(f"{label}the bench did not time the clock tree")
            else:
                say(TAG, f"{label}clock tree from the clk port: {latency[1]} ps to a top flop, {latency[2]} ps to a "
                         f"slice flop")
                if int(latency[1]) <= 0 or int(latency[2]) <= 0:
                    problems.append(f"{label}the clock reaches the probe flops without delay")
            notes.append(f"{applied.get('iopath', 0)} IOPATH and {applied.get('interconnect', 0)} INTERCONNECT "
                         f"applied")
        found, compared = compare(label, gate, gate_pulses, rtl, rtl_pulses, patterns, numbers, chains, positions,
                                  bool(args.sdf_corner))
        problems += found
        notes.append(f"{compared} bits compared" if corner else "zero-delay")
        summaries.append(f"{label}" + ", ".join(notes) + f", run {gate_run:.0f} s")

    for problem in problems:
        say(TAG, problem)
    pulse_counts = sorted({p for _, _, p in patterns})
    pulse_text = " and ".join(["one", "two"][p - 1] for p in pulse_counts)
    pulse_text += " pulses" if pulse_counts[-1] > 1 else " pulse"
    shortest = min(chains[c]["flops"] for c in range(CHAINS))
    summary = (f"{len(patterns)} pattern{plural} through 32 chains of {shortest} to {longest} flops "
               f"({len(positions)} in all), {pulse_text}, netlist equals RTL"
               if not problems else f"{len(problems)} problems, first: {problems[0]}")
    finish(TAG, not problems, f"{summary}; " + "; ".join(summaries) + f"; netlist {build_text(gate_time)}; "
                              f"RTL run {rtl_run:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"[{TAG}] {error}", flush=True)
        finish(TAG, False, str(error).splitlines()[0])
