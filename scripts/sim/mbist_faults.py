# MBIST failure reporting on the final netlist, decoded with the test description
#   python3 scripts/sim/mbist_faults.py [--top-netlist FILE] [--slice-netlist FILE] [--description FILE]
#                                       [--runs FILE] [--build DIR]
#   python3 scripts/sim/mbist_faults.py --judge DIR [--description FILE] [--runs FILE]

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import mbist_decode
from common import (CheckError, ROOT, SRAM_FILES, build_text, cell_models, copy_netlist, finish, need_file, path, run,
                    say, tail, verilate)
from tap_codes import write_tap_codes

TAG = "mbist-faults"
KINDS = {"stuck_at": 0, "coupling": 1, "address": 2}
ELEMENT = re.compile(r"(up|down)\(((?:[rw][01],?)+)\)")


class UnknownRead(Exception):
    pass


# One macro under March C-, with the faults of the SRAM model. Returns the
# address of the first read that differs from the expected word, or None.
def first_failure(description, faults):
    words = description["mbist"]["words"]
    width = description["mbist"]["word_bits"]
    memory = [None] * words

    def background(address, inverse):
        return sum((((address + j) % 2) ^ inverse) << j for j in range(width))

    def row(address):
        for fault in faults:
            if fault["kind"] == "address" and fault["address"] == address:
                return fault["reaches"]
        return address

    def stuck(address, word):
        for fault in faults:
            if fault["kind"] == "stuck_at" and fault["address"] == address:
                word = (word & ~(1 << fault["bit"])) | (fault["value"] << fault["bit"])
        return word

    def write(address, word):
        target = row(address)
        written = stuck(target, word)
        old = memory[target]
        memory[target] = written
        for fault in faults:
            if fault["kind"] == "coupling" and fault["address"] == target and (written >> fault["bit"]) & 1:
                if old is None:
                    raise UnknownRead(f"the coupling fault at word {target} first triggers on an unknown word")
                if not (old >> fault["bit"]) & 1:
                    victim = fault["victim_address"]
                    if memory[victim] is None:
                        raise UnknownRead(f"the coupling fault disturbs word {victim} before it is written")
                    memory[victim] = (memory[victim] & ~(1 << fault["victim_bit"])) | (fault["value"] << fault["victim_bit"])

    def read(address):
        word = memory[row(address)]
        if word is None:
            raise UnknownRead(f"word {address} is read before it is written")
        return stuck(row(address), word)

    elements = [ELEMENT.fullmatch(text.replace(" ", "")) for text in description["mbist"]["elements"]]
    if not all(elements):
        raise CheckError(f"unknown march elements in the description: {description['mbist']['elements']}")
    for inverse in range(len(description["mbist"]["backgrounds"])):
        for element in elements:
            addresses = range(words) if element[1] == "up" else range(words - 1, -1, -1)
            for address in addresses:
                for operation in element[2].rstrip(",").split(","):
                    expected = background(address, int(operation[1]) ^ inverse)
                    if operation[0] == "w":
                        write(address, expected)
                    elif read(address) != expected:
                        return address
    return None


# Expected flags and records of a run, from its faults
def expectation(description, run_entry):
    by_macro = {}
    for fault in run_entry["faults"]:
        if fault["kind"] not in KINDS:
            raise CheckError(f"run {run_entry['name']}: unknown fault kind {fault['kind']}")
        by_macro.setdefault((fault["slice"], fault["macro"]), []).append(fault)
    records = {}
    for (slice_index, macro), faults in sorted(by_macro.items()):
        try:
            address = first_failure(description, faults)
        except UnknownRead as error:
            raise CheckError(f"run {run_entry['name']}, slice {slice_index} macro {macro}: {error}")
        if address is None:
            raise CheckError(f"run {run_entry['name']}: March C- does not find the faults in slice {slice_index} "
                             f"macro {macro}")
        records[(slice_index, macro)] = address
    return {"done": 1, "pass": 0 if records else 1, "aborted": 0}, records


# The plusargs that plant a run's faults, with instance paths from the description
def plusargs(description, run_entry):
    slices = {entry["index"]: entry["instance"] for entry in description["mbist"]["slices"]}
    macros = {entry["index"]: entry["instance"] for entry in description["mbist"]["macros"]}
    arguments = [f"+faults={len(run_entry['faults'])}"]
    for f, fault in enumerate(run_entry["faults"]):
        other_address = fault.get("victim_address", fault.get("reaches", 0))
        other_bit = fault.get("victim_bit", 0)
        arguments.append(f"+fault{f}={KINDS[fault['kind']]} {slices[fault['slice']]} {macros[fault['macro']]} "
                         f"{fault['address']} {fault.get('bit', 0)} {fault.get('value', 0)} {other_address} {other_bit}")
    return arguments


def judge(description, run_entry, log):
    lines = [line.rstrip() for line in open(need_file(log, "log"), errors="replace")]
    status = [line.split()[2] for line in lines if line.startswith("MBIST STATUS ")]
    errors = [line for line in lines if "BENCH ERROR" in line]
    cycles = [int(line.split()[2]) for line in lines if line.startswith("MBIST CYCLES ")]
    if errors or len(status) != 1 or not cycles:
        raise CheckError(f"run {run_entry['name']}: the bench did not report one status ({errors[:1]}), see {log}")
    try:
        flags, failures = mbist_decode.decode(description, [int(c) if c in "01" else 2 for c in status[0]])
    except mbist_decode.DescriptionError as error:
        raise CheckError(f"run {run_entry['name']}: {error}")
    for line in mbist_decode.report(flags, failures):
        say(TAG, f"{run_entry['name']}: {line}")

    expected_flags, expected_records = expectation(description, run_entry)
    seen = {(entry["slice"], entry["macro"]): entry["address"] for entry in failures}
    notes = [f"{name} {flags[name]}, expected {expected_flags[name]}" for name in expected_flags
             if flags[name] != expected_flags[name]]
    for key in sorted(set(seen) | set(expected_records)):
        if key not in seen:
            notes.append(f"slice {key[0]} macro {key[1]} not reported, expected first failing address "
                         f"{expected_records[key]:#04x}")
        elif key not in expected_records:
            notes.append(f"slice {key[0]} macro {key[1]} reported at {seen[key]:#04x}, where no fault was planted")
        elif seen[key] != expected_records[key]:
            notes.append(f"slice {key[0]} macro {key[1]} reported at {seen[key]:#04x}, expected "
                         f"{expected_records[key]:#04x}")
    return notes, len(expected_records), cycles[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/mfib/6_final.v")
    parser.add_argument("--slice-netlist", default="build/mfib_slice/6_final.v")
    parser.add_argument("--description", default="doc/test/mbist.json")
    parser.add_argument("--runs", default="tests/cases/mbist_faults.json")
    parser.add_argument("--build", default="build/checks/sim/mbist_faults")
    parser.add_argument("--judge", help="judge the logs in this folder again, without simulating")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        description = mbist_decode.load(need_file(args.description, "test description"))
    except mbist_decode.DescriptionError as error:
        raise CheckError(str(error))
    runs = json.load(open(need_file(args.runs, "fault runs")))["runs"]
    if not any(entry["faults"] for entry in runs) or all(entry["faults"] for entry in runs):
        raise CheckError(f"{args.runs} needs a run without faults and a run with them")
    slices_hit = {fault["slice"] for entry in runs for fault in entry["faults"]}
    kinds_hit = {fault["kind"] for entry in runs for fault in entry["faults"]}
    if len(slices_hit) < 2 or kinds_hit != set(KINDS):
        raise CheckError(f"{args.runs} must plant every fault kind, in two slices or more")

    build = path(args.judge or args.build)
    build_time = None
    if not args.judge:
        os.makedirs(build, exist_ok=True)
        say(TAG, f"build folder {os.path.relpath(build, ROOT)}")
        write_tap_codes(path(args.description), os.path.join(build, "tap_codes.svh"))
        sources = cell_models() + [path("rtl/mfib_pkg.sv")] + [path(name) for name in SRAM_FILES]
        sources.append(copy_netlist(args.slice_netlist, os.path.join(build, "mfib_slice.v"), TAG))
        sources.append(copy_netlist(args.top_netlist, os.path.join(build, "mfib.v"), TAG))
        sources.append(path("tb/gate/mfib_mbist_faults_tb.sv"))
        binary, build_time = verilate("mfib_mbist_faults_tb", sources, build, TAG, includes=[build, path("tb/gate")])
    else:
        say(TAG, f"judging the logs in {os.path.relpath(build, ROOT)} with {args.description}")

    problems = []
    summary = []
    for entry in runs:
        log = os.path.join(build, f"{entry['name']}.log")
        if not args.judge:
            code, _ = run([binary] + plusargs(description, entry) + ["+verilator+rand+reset+2",
                                                                       f"+verilator+seed+{args.seed}"], log, TAG)
            for line in open(log, errors="replace"):
                if line.startswith("[mbist]"):
                    say(TAG, f"{entry['name']}: {line.rstrip().removeprefix('[mbist] ')}")
            if code != 0:
                problems.append(f"run {entry['name']}: the bench exited with {code}:\n{tail(log)}")
                continue
        notes, expected, cycles = judge(description, entry, log)
        problems += [f"run {entry['name']}: {note}" for note in notes]
        summary.append(f"{entry['name']} {'fails' if expected else 'passes'} as expected"
                       + (f" with {expected} macro records" if expected else "") + f" ({cycles} cycles)"
                       if not notes else f"{entry['name']} wrong")
        if cycles > description["mbist"]["limit_cycles"]:
            problems.append(f"run {entry['name']}: {cycles} cycles, over {description['mbist']['limit_cycles']}")

    for problem in problems:
        say(TAG, problem)
    finish(TAG, not problems, "; ".join(summary) + f"; records decoded with {os.path.basename(args.description)}"
                              + (f"; {build_text(build_time)}" if not args.judge else ""))


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"[{TAG}] {error}", flush=True)
        finish(TAG, False, str(error).splitlines()[0])
