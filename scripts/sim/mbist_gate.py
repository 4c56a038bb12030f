# MBIST through the TAP on the final netlist
#   python3 scripts/sim/mbist_gate.py [--top-netlist FILE] [--slice-netlist FILE] [--fault FILE] [--build DIR] [--log NAME]
#   python3 scripts/sim/mbist_gate.py --judge LOG [--bound N]

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import (CheckError, ROOT, SRAM_FILES, build_text, cell_models, copy_netlist, finish, need_file, path, run,
                    say, verilate)

TAG = "mbist"
BOUND = 20000
CLK_PERIOD_NS = 0.943


# Judge a log of the bench's mbist run: it must pass and report the cycles.
def judge(log, bound):
    # Verilator closes the log with its own report lines, which begin with "- "
    lines = [line.rstrip() for line in open(need_file(log, "log"), errors="replace") if not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line]
    figures = [int(match[1]) for match in (re.fullmatch(r"FIGURE mbist_cycles (-?\d+)", line) for line in lines) if match]
    for line in failures[:12]:
        say(TAG, line)
    notes = []
    if failures:
        notes.append(f"{len(failures)} BENCH FAIL lines")
    if not lines or lines[-1] != "BENCH PASS":
        notes.append("the last line is not BENCH PASS")
    if not figures:
        notes.append("no FIGURE mbist_cycles line")
    elif figures[0] < 0 or figures[0] > bound:
        notes.append(f"MBIST took {figures[0]} core-clock cycles, over the bound of {bound}")
    cycles = f"{figures[0]} core-clock cycles from Update-DR to the status read that showed done" if figures else "no cycle count"
    return not notes, "; ".join(notes + [cycles])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/mfib/6_final.v")
    parser.add_argument("--slice-netlist", default="build/mfib_slice/6_final.v")
    parser.add_argument("--fault", help="file of plusargs that plant a stuck-at cell")
    parser.add_argument("--build", default="build/checks/sim/mbist")
    parser.add_argument("--log", default="mbist.log", help="name of the run's log in the build folder")
    parser.add_argument("--judge", help="judge this log again, without simulating")
    parser.add_argument("--bound", type=int, default=BOUND)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if args.judge:
        say(TAG, f"judging {args.judge} against a bound of {args.bound} cycles")
        passed, summary = judge(args.judge, args.bound)
        finish(TAG, passed, summary)

    build = path(args.build)
    os.makedirs(build, exist_ok=True)
    say(TAG, f"build folder {os.path.relpath(build, ROOT)}")
    sources = cell_models() + [path("rtl/mfib_pkg.sv")] + [path(name) for name in SRAM_FILES]
    sources.append(copy_netlist(args.slice_netlist, os.path.join(build, "mfib_slice.v"), TAG))
    sources.append(copy_netlist(args.top_netlist, os.path.join(build, "mfib.v"), TAG))
    sources += [path("tb/mfib_tb.sv"), path("tb/gate/mfib_mbist_gate_tb.sv")]
    binary, build_time = verilate("mfib_mbist_gate_tb", sources, build, TAG)

    plusargs = ["+test=mbist", f"+period_ns={CLK_PERIOD_NS}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    if args.fault:
        lines = open(need_file(args.fault, "fault file")).read().splitlines()
        plusargs += [word for line in lines if not line.startswith("#") for word in line.split()]
        say(TAG, f"fault planted from {args.fault}: {' '.join(plusargs[4:])}")
    log = os.path.join(build, args.log)
    code, run_time = run([binary] + plusargs, log, TAG, timeout=3600)
    for line in open(log, errors="replace"):
        if line.startswith(("[cycle", "FIGURE", "[mbist]")):
            say(TAG, line.rstrip())
    passed, summary = judge(log, args.bound)
    if code != 0:
        passed = False
        summary = f"the bench exited with code {code}; " + summary
    finish(TAG, passed, f"{summary}; {build_text(build_time)}, run {run_time:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"[{TAG}] {error}", flush=True)
        finish(TAG, False, str(error).splitlines()[0])
