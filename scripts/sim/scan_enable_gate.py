# scan_en outside test mode, on the final netlists
#   python3 scripts/sim/scan_enable_gate.py [--top-netlist FILE] [--slice-netlist FILE] [--top-chains FILE]
#                                           [--slice-chains FILE] [--build DIR] [--parts NAME ...] [--jobs N]

import argparse
import collections
import os
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, ROOT, SRAM_FILES, build_text, cell_models, copy_netlist, finish, need_file, path, say, \
    verilate
from netlist import drivers, read_module
from shift_sim import read_chains

TAG = "scan-enable"
PARTS = ["mbist", "functional", "exit_config", "exit_tms", "exit_trst"]
CLK_PERIOD_NS = 0.943
TOP_CHAINS = 32
BUFFERS = re.compile(r"(BUF|HB)\w*_ASAP7")


# The net's origin through buffers: a port of the module, or the first cell that is not a buffer.
def origin(net, ports, driven, instances):
    seen = set()
    while net not in ports and net in driven and net not in seen:
        seen.add(net)
        instance, _ = driven[net]
        if not BUFFERS.match(instance.master) or "A" not in instance.pins:
            return f"{instance.name} ({instance.master})"
        net = instance.pins["A"]
    if net in ports:
        return f"port {net}"
    return f"undriven net {net}"


# Every flop of a chain report must be a scan flop of the netlist with its SE pin on a net.
def scan_enables(netlist, module, flops, what):
    ports, instances = read_module(need_file(netlist, "netlist"), module)
    driven = drivers(instances)
    origins = collections.Counter()
    for name in flops:
        cell = instances.get(name)
        if cell is None or not cell.master.startswith("SDF"):
            raise CheckError(f"{netlist}: chain flop {name} is not a scan flop, so this is no scan-inserted netlist")
        net = cell.pins.get("SE")
        if not net or net.startswith("1'b"):
            raise CheckError(f"{netlist}: SE of {name} is {net or 'open'}")
        origins[origin(net, ports, driven, instances)] += 1
    for cell in instances.values():
        if cell.master == "mfib_slice":
            origins[origin(cell.pins.get("scan_en", ""), ports, driven, instances) + " to a slice's scan_en"] += 1
    summary = ", ".join(f"{count} from {source}" for source, count in origins.most_common())
    say(TAG, f"{what}: SE of {len(flops)} chain flops, reached through buffers {summary}")


def check_inputs(args):
    slice_chains = read_chains(args.slice_chains)
    top_chains = read_chains(args.top_chains, slice_chains)
    if sorted(top_chains) != list(range(TOP_CHAINS)):
        raise CheckError(f"{args.top_chains} lists chains {sorted(top_chains)}, expected 0 to {TOP_CHAINS - 1}")

    # every visit to test mode must fill each chain with random data
    bench = open(need_file("tb/mfib_tb.sv", "testbench")).read()
    shifts = re.search(r"localparam int SHIFT_EDGES = (\d+);", bench)
    if not shifts:
        raise CheckError("tb/mfib_tb.sv: no SHIFT_EDGES")
    longest = max(chain["flops"] for chain in top_chains.values())
    if longest >= int(shifts[1]):
        raise CheckError(f"a top chain holds {longest} flops, more than the {shifts[1]} shifts of each visit")
    say(TAG, f"{TOP_CHAINS} top chains of up to {longest} flops, filled by the {shifts[1]} shifts of each visit")

    slice_flops = [cell for chain in slice_chains.values() for cell in chain["cells"]]
    top_flops = [cell for chain in top_chains.values() for cell in chain["cells"] if isinstance(cell, str)]
    scan_enables(args.slice_netlist, "mfib_slice", slice_flops, "slice")
    scan_enables(args.top_netlist, "mfib", top_flops, "top")


# Run one part of the bench's scan_enable run, echoing its notes and failures as they come.
def run_part(binary, part, build, seed, timeout, results, lock):
    log = os.path.join(build, f"{part}.log")
    command = [binary, "+test=scan_enable", f"+scan_enable_part={part}", f"+period_ns={CLK_PERIOD_NS}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    start = time.time()
    killed = []

    # stop a part that passes its time
    def kill():
        killed.append(True)
        process.kill()

    try:
        with open(log, "w") as out:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace")
            timer = threading.Timer(timeout, kill)
            timer.start()
            for line in process.stdout:
                out.write(line)
                if line.startswith(("[cycle", "BENCH", "FIGURE")):
                    with lock:
                        say(TAG, f"{part}: {line.rstrip()}")
            code = process.wait()
            timer.cancel()
        results[part] = judge(log, code, bool(killed), timeout) + (time.time() - start,)
    except OSError as error:
        results[part] = (False, f"could not run {binary}: {error}", 0, time.time() - start)


# A part passes with BENCH PASS as its last line, no failure, some responses checked and exit code 0.
def judge(log, code, timed_out, timeout):
    lines = [line.rstrip() for line in open(log, errors="replace") if not line.startswith("- ")]
    lines = [line for line in lines if line and not line.startswith("SIGNOFF ")]
    step = "the start"
    first = None
    for line in lines:
        note = re.match(r"\[cycle \d+\] (.*)", line)
        if note and first is None:
            step = note[1]
        if line.startswith("BENCH FAIL") and first is None:
            first = line
    failures = sum(line.startswith("BENCH FAIL") for line in lines)
    checked = [int(match[1]) for match in (re.search(r"\] (\d+) responses checked$", line) for line in lines) if match]
    if timed_out:
        return False, f"timed out after {timeout} s, in \"{step}\"", 0
    if first:
        return False, f"FAIL in \"{step}\": {first} ({failures} BENCH FAIL lines)", 0
    if code != 0:
        return False, f"the bench exited with code {code}, in \"{step}\"", 0
    if not lines or lines[-1] != "BENCH PASS":
        return False, f"the last line is not BENCH PASS, in \"{step}\"", 0
    if not checked or checked[0] == 0:
        return False, "no response checked", 0
    return True, f"PASS, {checked[0]} responses checked", checked[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/mfib/6_final.v")
    parser.add_argument("--slice-netlist", default="build/mfib_slice/6_final.v")
    parser.add_argument("--top-chains", default="build/mfib/reports/4_chains.txt")
    parser.add_argument("--slice-chains", default="build/mfib_slice/reports/8_chains.txt")
    parser.add_argument("--build", default="build/checks/sim/scan_enable")
    parser.add_argument("--parts", nargs="+", default=PARTS, choices=PARTS)
    parser.add_argument("--jobs", type=int, default=4, help="cores for the build, and parts run at once")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for one part")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    build = path(args.build)
    os.makedirs(build, exist_ok=True)
    say(TAG, f"build folder {os.path.relpath(build, ROOT)}")
    check_inputs(args)

    # build the function testbench on both netlists
    sources = cell_models() + [path("rtl/mfib_pkg.sv")] + [path(name) for name in SRAM_FILES]
    sources.append(copy_netlist(args.slice_netlist, os.path.join(build, "mfib_slice.v"), TAG))
    sources.append(copy_netlist(args.top_netlist, os.path.join(build, "mfib.v"), TAG))
    sources.append(path("tb/mfib_tb.sv"))
    # Compile at -O0. The testbench's runs become one coroutine of over 100,000 lines, which takes about nine
    # minutes at -O1 and one at -O0, while the parts run less than twice as long.
    binary, build_time = verilate("mfib_tb", sources, build, TAG, jobs=args.jobs, fast_optimization="-O0")

    # run the parts side by side
    say(TAG, f"running parts {', '.join(args.parts)}, {args.jobs} at a time, logs in {os.path.relpath(build, ROOT)}")
    start = time.time()
    results = {}
    lock = threading.Lock()
    pending = list(args.parts)
    running = []
    while pending or running:
        while pending and len(running) < args.jobs:
            part = pending.pop(0)
            thread = threading.Thread(target=run_part,
                                      args=(binary, part, build, args.seed, args.timeout, results, lock))
            thread.start()
            running.append(thread)
        running[0].join(5)
        running = [thread for thread in running if thread.is_alive()]
    elapsed = time.time() - start

    failed = []
    checked = 0
    for part in args.parts:
        if part not in results:
            results[part] = (False, "the run did not finish", 0, 0.0)
        passed, summary, count, seconds = results[part]
        say(TAG, f"part {part}: {summary}, {seconds:.0f} s")
        checked += count
        if not passed:
            failed.append(part)
    times = f"{build_text(build_time)}, runs {elapsed:.0f} s"
    if failed:
        finish(TAG, False, f"{len(failed)} of {len(args.parts)} parts failed ({', '.join(failed)}); {times}")
    finish(TAG, True, f"{len(args.parts)} parts, {checked} responses checked; {times}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"[{TAG}] {error}", flush=True)
        finish(TAG, False, str(error).splitlines()[0])
