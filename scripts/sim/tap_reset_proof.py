# Proof that TMS alone resets the TAP of the final netlist
#   python3 scripts/sim/tap_reset_proof.py [--top-netlist FILE] [--slice-netlist FILE] [--build DIR] [--cycles N]

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CELL_DIR, CELL_FILES, SEQUENTIAL_CELLS, CheckError, ROOT, copy_netlist, finish, need_file, path, run, \
    say, tail
from netlist import drivers, is_sequential, read_module

TAG = "tap-reset"
STATE = re.compile(r"u_tap\.state\[(\d+)\]\$\w*")
HISTORY = re.compile(r"u_tap\.tms_history\[(\d+)\]\$\w*")
FORMAL_FLOP = "tb/formal/asap7_async_flop.v"
TEST_LOGIC_RESET = 0xF



# The kit's combinational files also define the UDPs of its flops, which a
# proof cannot read. Each sits behind an include guard, so defining every
# guard skips them.
def udp_guards(files):
    guards = set()
    for name in files:
        guards.update(re.findall(r"`define\s+(_udp_def_\w+)", open(name).read()))
    return sorted(guards)


# Walk back from a net through combinational cells and return the nets where
# the walk stops: ports, tie cells and outputs of sequential cells.
def cone(net, driven, ports, seen=None):
    seen = set() if seen is None else seen
    leaves = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ports:
            leaves.add(("port", current))
            continue
        if current not in driven:
            leaves.add(("undriven", current))
            continue
        instance, pin = driven[current]
        if is_sequential(instance.master):
            leaves.add(("flop", f"{instance.name}.{pin}"))
        elif instance.master.startswith("TIE"):
            leaves.add(("tie", f"{instance.master}"))
        else:
            stack.extend(instance.inputs().values())
    return leaves


# Count the inverters between a clock pin and the port that drives it.
def clock_source(net, driven, ports):
    inversions = 0
    while net not in ports:
        if net not in driven:
            return None, inversions
        instance, _ = driven[net]
        if not re.match(r"(BUF|INV|CKINV|HB)", instance.master):
            return None, inversions
        inversions += instance.master.startswith(("INV", "CKINV"))
        net = instance.pins["A"]
    return net, inversions


# Read the state code at each step of the first counterexample in the log.
# A state bit is the complement of its flop's QN.
def counterexample(text, state):
    table = text[text.index("model found"):]
    bits = {}
    for step, net, value in re.findall(r"(?m)^\s+(\d+)\s+\\(\S+)\s+(\d+)\s", table):
        bits.setdefault(int(step), {})[net] = int(value)
    codes = []
    for step in sorted(bits):
        code = 0
        for bit, instance in state.items():
            if instance.pins["QN"] not in bits[step]:
                return codes
            code |= (1 - bits[step][instance.pins["QN"]]) << bit
        codes.append(code)
    return codes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/mfib/6_final.v")
    parser.add_argument("--slice-netlist", default="build/mfib_slice/6_final.v")
    parser.add_argument("--build", default="build/checks/sim/tap_reset")
    parser.add_argument("--cycles", type=int, default=5, help="TCK cycles within which Test-Logic-Reset must be reached")
    parser.add_argument("--hold", type=int, default=3, help="further cycles in which the state must stay there")
    args = parser.parse_args()

    build = path(args.build)
    os.makedirs(build, exist_ok=True)
    say(TAG, f"build folder {os.path.relpath(build, ROOT)}")
    top = copy_netlist(args.top_netlist, os.path.join(build, "mfib.v"), TAG)
    slice_netlist = copy_netlist(args.slice_netlist, os.path.join(build, "mfib_slice.v"), TAG)

    # find the four state flops
    ports, instances = read_module(top, "mfib")
    state = {}
    history = {}
    for name, instance in instances.items():
        match = STATE.fullmatch(name)
        if match and is_sequential(instance.master):
            state[int(match[1])] = instance
        match = HISTORY.fullmatch(name)
        if match and is_sequential(instance.master):
            history[int(match[1])] = instance
    if sorted(history) != [0, 1, 2, 3]:
        raise CheckError(f"{args.top_netlist}: TMS history flops found for bits {sorted(history)}, expected 0 to 3")
    if sorted(state) != [0, 1, 2, 3]:
        raise CheckError(f"{args.top_netlist}: TAP state flops found for bits {sorted(state)}, expected 0 to 3")
    for bit, instance in sorted(state.items()):
        if not {"D", "QN", "CLK"} <= set(instance.pins):
            raise CheckError(f"{instance.name} ({instance.master}) lacks a D, QN or CLK connection")
        say(TAG, f"state bit {bit}: {instance.name} ({instance.master}), D {instance.pins['D']}, QN {instance.pins['QN']}")

    # The proof steps every register once a step, so the next-state logic must
    # read nothing but the state flops, the TMS history, TMS and the TAP reset,
    # the history nothing but TMS, its own flops and the reset, and all these
    # flops must take the rising edge of TCK.
    for bit, instance in sorted(history.items()):
        if not {"D", "CLK"} <= set(instance.pins) or not ({"Q", "QN"} & set(instance.pins)):
            raise CheckError(f"{instance.name} ({instance.master}) lacks a D, Q or QN, or CLK connection")
    driven = drivers(instances)
    flop_outputs = {f"{instance.name}.{pin}" for instance in list(state.values()) + list(history.values())
                    for pin in ("Q", "QN") if pin in instance.pins}
    allowed = {("port", "jtag_tms"), ("port", "jtag_trst_n")} | {("flop", name) for name in flop_outputs}
    leaves = set()
    for instance in list(state.values()) + list(history.values()):
        leaves |= cone(instance.pins["D"], driven, ports)
    stray = sorted(leave for leave in leaves if leave not in allowed and leave[0] != "tie")
    if stray:
        raise CheckError(f"the next-state logic reads more than the state, the TMS history, TMS and TRST: {stray[:6]}")
    say(TAG, f"next-state logic reads {', '.join(sorted(n for kind, n in leaves if kind != 'tie'))}")
    for instance in list(state.values()) + list(history.values()):
        source, inversions = clock_source(instance.pins["CLK"], driven, ports)
        if source != "jtag_tck" or inversions % 2:
            raise CheckError(f"{instance.name} is not clocked by the rising edge of jtag_tck through buffers")
    say(TAG, "the four state flops and the four TMS history flops take the rising edge of jtag_tck through the clock tree")

    # the proof
    steps = args.cycles + 1 + args.hold
    proved = " ".join(f"-prove {instance.pins['QN']} 0" for instance in state.values())
    shown = ",".join(instance.pins["QN"] for _, instance in sorted(state.items()))
    cell_files = [need_file(os.path.join(CELL_DIR, name), "cell model") for name in CELL_FILES]
    guards = " ".join(f"-D {guard}" for guard in udp_guards(cell_files))
    script = os.path.join(build, "proof.ys")
    with open(script, "w") as out:
        out.write(f"""# Generated by scripts/sim/tap_reset_proof.py
# interfaces of the slice and of the sequential cells, then the TAP's flops as logic
read_verilog -lib {slice_netlist}
read_verilog -lib {path(SEQUENTIAL_CELLS)}
read_verilog -overwrite {path(FORMAL_FLOP)}

# the kit's combinational cells, which need a reader that knows conditional timing paths
read_slang {guards} {" ".join(cell_files)}

# the netlist, flattened, with every other register and the slices left free
read_verilog {top}
hierarchy -top mfib
proc
flatten
cutpoint -blackbox
async2sync

# From every state, TMS high for {args.cycles} TCK cycles reaches Test-Logic-Reset (every QN low)
sat -seq {steps} -prove-skip {args.cycles + 1} -set jtag_tms 1 -set jtag_trst_n 1 {proved} -show {shown} -verify

# One cycle less is not enough from every state
sat -seq {args.cycles} -prove-skip {args.cycles - 1} -set jtag_tms 1 -set jtag_trst_n 1 {proved} -show {shown} -falsify
""")
    log = os.path.join(build, "proof.log")
    code, elapsed = run(["yosys", "-q", "-l", log, "-s", script], os.path.join(build, "yosys.out"), TAG, timeout=1800)

    text = open(log, errors="replace").read()
    results = re.findall(r"SAT (?:temporal induction )?proof finished - (no model found|model found)", text)
    say(TAG, f"yosys results: {', '.join(results) or 'none'}")
    if results and results[0] == "model found":
        say(TAG, "counterexample, TAP state per TCK cycle with TMS high: "
                 + " ".join(f"{code:X}" for code in counterexample(text, state)))
        raise CheckError(f"some value of the state flops does not reach Test-Logic-Reset within {args.cycles} TCK "
                         f"cycles, or leaves it")
    if code != 0 or results != ["no model found", "model found"]:
        raise CheckError(f"the proof did not finish as required (exit {code}):\n{tail(log, 30)}")
    finish(TAG, True, f"every value of the 4 TAP state flops and the 4 TMS history flops reaches Test-Logic-Reset within {args.cycles} TCK cycles "
                      f"with TMS high and stays for {args.hold} more; {args.cycles - 1} cycles are not enough from "
                      f"some state; yosys sat, {elapsed:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"[{TAG}] {error}", flush=True)
        finish(TAG, False, str(error).splitlines()[0])
