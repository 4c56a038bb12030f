# At-speed capture through the clock controller, final netlist against the RTL
#   python3 scripts/sim/capture_gate.py [--top-netlist FILE] [--slice-netlist FILE] [--top-chains FILE]
#                                       [--slice-chains FILE] [--build DIR]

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
    return chains, positions, constants


def hierarchical(reference):
    return "dut." + reference


# The chain map of each bench: probes of the flops' QN for the netlist, and
# tasks that read and write the registers for the RTL.
def write_maps(chains, positions, constants, netlist_target, rtl_target):
    longest = max(chains[c]["flops"] for c in range(CHAINS))
    header = [f"// Generated by scripts/sim/capture_gate.py from the chain reports",
              f"localparam int CHAINS = {CHAINS};",
              f"localparam int CHAIN_MAX = {longest};",
              "function automatic int chain_length(input int chain);",
              "  case (chain)"]
    header += [f"    {c}: return {chains[c]['flops']};" for c in range(CHAINS)]
    header += ["    default: return 0;", "  endcase", "endfunction"]

    # netlist: Q of each flop is the complement of its QN
    lines = list(header)
    lines.append(f"wire [{CHAINS * longest - 1}:0] probe_qn;")
    first_top = next(p for p in positions if p.instance is None)
    first_slice = next(p for p in positions if p.instance is not None)
    lines.append(f"wire pulse_top = dut.{verilog_name(first_top.flop)}.CLK;")
    lines.append(f"wire pulse_slice = dut.{verilog_name(first_slice.instance)}.{verilog_name(first_slice.flop)}.CLK;")
    for p in positions:
        owner = f"dut.{verilog_name(p.instance)}." if p.instance else "dut."
        lines.append(f"assign probe_qn[{p.chain * longest + p.k - 1}] = {owner}{verilog_name(p.flop)}.QN;")
    lines += ["task automatic read_state(output logic [CHAINS*CHAIN_MAX-1:0] state);",
              "  state = ~probe_qn;",
              "endtask"]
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
    args = parser.parse_args()

    build = path(args.build)
    rtl_build = os.path.join(build, "rtl")
    gate_build = os.path.join(build, "gate")
    for folder in (build, rtl_build, gate_build):
        os.makedirs(folder, exist_ok=True)
    say(TAG, f"build folder {os.path.relpath(build, ROOT)}")

    # chain positions and the benches
    chains, positions, constants = map_chains(args, build)
    longest = write_maps(chains, positions, constants, os.path.join(gate_build, "capture_map.svh"),
                         os.path.join(rtl_build, "capture_map.svh"))
    for folder in (rtl_build, gate_build):
        write_tap_codes(path(args.description), os.path.join(folder, "tap_codes.svh"))
    (rtl_binary, rtl_time), (gate_binary, gate_time) = in_parallel(
        [lambda: build_rtl_bench(rtl_build), lambda: build_netlist_bench(args, gate_build)])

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
    for name, bits in loads[:2]:
        valid = {}
        for q in positions:
            if q.slice_index is not None and re.search(r"(\.s\d_walk|^walk_out)\[161\]$", q.references[0].split(".u_slice.")[1]) \
                    and bits[q.chain][q.k - 1] == "1":
                valid[q.slice_index] = valid.get(q.slice_index, 0) + 1
        say(TAG, f"load {name}: valid walk words per slice (of 16 stage registers) "
                 + ", ".join(f"{k}: {valid.get(k, 0)}" for k in range(6)))
        if any(valid.get(k, 0) < 16 for k in range(6)):
            raise CheckError(f"the {name} load does not fill every stage of every slice; choose another case row")
    rows = []
    for _, bits, _ in patterns:
        for c in range(CHAINS):
            rows.append(bits[c].ljust(longest, "0")[::-1])
    write_if_changed(os.path.join(build, "patterns.mem"), "\n".join(rows) + "\n")
    write_if_changed(os.path.join(build, "pulses.mem"), "\n".join(f"{p:x}" for _, _, p in patterns) + "\n")
    say(TAG, f"{len(patterns)} patterns: " + ", ".join(f"{name} with {p} pulse{'s' if p > 1 else ''}"
                                                     for name, _, p in patterns))

    # the same sequence on both
    run_args = common + [f"+patterns={os.path.join(build, 'patterns.mem')}",
                         f"+pulses={os.path.join(build, 'pulses.mem')}", f"+count={len(patterns)}"]
    rtl_log = os.path.join(rtl_build, "capture.log")
    gate_log = os.path.join(gate_build, "capture.log")
    (rtl_code, rtl_run), (gate_code, gate_run) = in_parallel([
        lambda: run(["vvp", "-n", rtl_binary] + run_args, rtl_log, TAG),
        lambda: run([gate_binary] + run_args + ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                    gate_log, TAG, timeout=3600)])
    rtl, rtl_pulses, rtl_done, rtl_errors = read_log(rtl_log)
    gate, gate_pulses, gate_done, gate_errors = read_log(gate_log)
    problems = []
    for name, code, done, errors, log in (("RTL", rtl_code, rtl_done, rtl_errors, rtl_log),
                                          ("netlist", gate_code, gate_done, gate_errors, gate_log)):
        if code != 0 or done is None:
            problems.append(f"the {name} bench did not finish (exit {code}), see {os.path.relpath(log, ROOT)}")
        problems += [f"{name}: {line}" for line in errors[:5]]
    if problems:
        raise CheckError("; ".join(problems))

    # the netlist against the RTL before test mode
    for kind, index, what in (("SNAPSHOT", 0, "lookups"), ("SNAPSHOT", 1, "writes"), ("ENTRY", 0, "test mode entry")):
        wrong = compared = 0
        for c in range(CHAINS):
            count, first = differences(gate[kind][index][c], rtl[kind][index][c], True)
            wrong += count
            compared += len(rtl[kind][index][c]) - rtl[kind][index][c].count("x")
        say(TAG, f"functional state at {what}: {compared} flops compared with the RTL, {wrong} differ")
        if wrong:
            problems.append(f"{wrong} flops differ from the RTL at {what}")

    # loads, pulses, unloads and captures
    by_part = {}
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
        say(TAG, f"pattern {p} ({name}, {pulses} pulse{'s' if pulses > 1 else ''}): pulses at a top and a slice flop "
                 f"{seen[1]} and {seen[2]}" + (f", {seen[3]} ps apart" if pulses > 1 else "") + f", {changed} flops "
                 f"changed by the capture; " + ("; ".join(notes) if notes else "unload equals the RTL in every bit"))
        problems += [f"pattern {p}: {note}" for note in notes]

    # Every slice and the top must be reached in each part that carries data,
    # by the loads of valid lookups alone.
    owners = [f"slice {k}" for k in range(6)] + ["top"]
    needed = {"slice": ["walk", "match", "node read", "result read"], "top": ["request", "spine", "result"]}
    parts = sorted({part for _, part in by_part})
    groups = {}
    for p, (name, _, _) in enumerate(patterns):
        groups.setdefault(name.split()[0], []).append(p)
    for group, members in groups.items():
        say(TAG, f"flops changed by the capture in the {group} patterns ({', '.join(str(p) for p in members)}):")
        say(TAG, "  " + "".join(f"{part:>12}" for part in parts) + "  owner")
        for owner in owners:
            counts = [sum(by_part.get((owner, part), [0] * len(patterns))[p] for p in members) for part in parts]
            say(TAG, "  " + "".join(f"{count:12d}" for count in counts) + f"  {owner}")
            reached = dict(zip(parts, counts))
            if group == "lookups":
                for part in needed["top" if owner == "top" else "slice"]:
                    if reached.get(part, 0) == 0:
                        problems.append(f"no {part} flop of {owner} changed in a capture of valid lookups")

    for problem in problems:
        say(TAG, problem)
    summary = (f"{len(patterns)} patterns through 32 chains of {min(chains[c]['flops'] for c in range(CHAINS))} to "
               f"{longest} flops ({len(positions)} in all), one and two pulses, netlist equals RTL"
               if not problems else f"{len(problems)} problems, first: {problems[0]}")
    finish(TAG, not problems, f"{summary}; zero-delay; netlist {build_text(gate_time)}, run {gate_run:.0f} s; "
                              f"RTL run {rtl_run:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"[{TAG}] {error}", flush=True)
        finish(TAG, False, str(error).splitlines()[0])
