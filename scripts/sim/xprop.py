# Four-state start-up simulation in Icarus
#   python3 scripts/sim/xprop.py --source rtl [--rtl-root DIR] [--build DIR]
#   python3 scripts/sim/xprop.py --source gate [--top-netlist FILE] [--slice-netlist FILE] [--build DIR]

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, ROOT, SRAM_FILES, cell_models, copy_netlist, finish, need_file, path, run, say, tail

TAG = "xprop"
SCENARIOS = ["trst", "tms"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", choices=["rtl", "gate"], required=True)
    parser.add_argument("--rtl-root", default=".", help="folder that holds rtl/, for a patched copy")
    parser.add_argument("--top-netlist", default="build/mfib/6_final.v")
    parser.add_argument("--slice-netlist", default="build/mfib_slice/6_final.v")
    parser.add_argument("--build", default="build/checks/sim")
    args = parser.parse_args()

    build = path(os.path.join(args.build, f"xprop_{args.source}"))
    os.makedirs(build, exist_ok=True)
    say(TAG, f"{args.source}, build folder {os.path.relpath(build, ROOT)}")

    # the fault package first, since the SRAM model calls into it
    sources = [path(name) for name in SRAM_FILES]
    if args.source == "rtl":
        design = json.load(open(need_file("designs/mfib.json", "design description")))
        sources += [need_file(os.path.join(args.rtl_root, name), "RTL file") for name in design["files"]]
    else:
        sources.append(copy_netlist(args.slice_netlist, os.path.join(build, "mfib_slice.v"), TAG))
        sources.append(copy_netlist(args.top_netlist, os.path.join(build, "mfib.v"), TAG))
    sources.append(path("tb/gate/mfib_xprop_tb.sv"))
    sources += cell_models()

    # Icarus prints "sorry" for the timing paths of a kit flop that the design does not use, and for
    # the sensitivity of always_comb to part-selects; both leave the simulation as written.
    binary = os.path.join(build, "mfib_xprop_tb.vvp")
    log = os.path.join(build, "iverilog.log")
    code, build_time = run(["iverilog", "-g2012", "-s", "mfib_xprop_tb", "-o", binary] + sources, log, TAG)
    if code != 0 or not os.path.isfile(binary):
        raise CheckError(f"iverilog could not build the bench:\n{tail(log)}")
    for line in open(log, errors="replace"):
        if "error" in line.lower():
            raise CheckError(f"iverilog reported: {line.strip()}")

    failed = []
    figures = []
    total_time = build_time
    for scenario in SCENARIOS:
        log = os.path.join(build, f"{scenario}.log")
        code, run_time = run(["vvp", "-n", binary, f"+scenario={scenario}"], log, TAG, timeout=1800)
        total_time += run_time
        lines = [line.rstrip() for line in open(log, errors="replace")]
        for line in lines:
            if line.startswith(("[xprop]", "XPROP")):
                say(TAG, f"{scenario}: {line.removeprefix('[xprop] ')}")
        verdicts = [line for line in lines if line.startswith(("XPROP PASS", "XPROP FAIL"))]
        passed = code == 0 and len(verdicts) == 1 and verdicts[0].startswith("XPROP PASS") \
            and not any("XPROP FAIL" in line for line in lines)
        if not verdicts:
            say(TAG, f"{scenario}: no verdict, the bench did not finish:\n{tail(log)}")
        if passed:
            match = re.search(r"known from cycle (\d+), rst_n released at cycle (\d+)", verdicts[0])
            figures.append(f"{scenario} known from cycle {match[1]} (rst_n released at {match[2]})")
        else:
            failed.append(scenario)

    summary = (f"{args.source}, {len(SCENARIOS) - len(failed)} of {len(SCENARIOS)} power-up scenarios with "
               f"rsp_valid, jtag_tdo_en, and rsp_data and jtag_tdo while enabled, never unknown after reset")
    if figures:
        summary += "; rsp_valid " + ", ".join(figures)
    if failed:
        summary += f"; failed: {', '.join(failed)}"
    finish(TAG, not failed, f"{summary}; {total_time:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"[{TAG}] {error}", flush=True)
        finish(TAG, False, str(error).splitlines()[0])
