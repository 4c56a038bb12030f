# Shared steps of the gate-level simulations

import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SEQUENTIAL_CELLS = "tb/gate/asap7_seq_cells.v"
SRAM_FILES = ["tb/mfib_fault_pkg.sv", "tb/fakeram_256x64.sv"]
VERILATOR_THREADS = 2


class CheckError(Exception):
    pass


def say(tag, text):
    print(f"[{tag}] {text}", flush=True)


def path(name):
    return name if os.path.isabs(name) else os.path.join(ROOT, name)


def need_file(name, what):
    if not os.path.isfile(path(name)):
        raise CheckError(f"{what} {name} is missing")
    return path(name)


# The kit's combinational models, and the project's models of its sequential
# cells in place of the kit's UDPs, which load in the same step as the clock.
def cell_models():
    return [need_file(os.path.join(CELL_DIR, name), "cell model") for name in CELL_FILES] + [path(SEQUENTIAL_CELLS)]


# Keep the time stamp of a generated file whose text is unchanged, so that a
# binary built from it is reused.
def write_if_changed(target, text):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    if os.path.isfile(target) and open(target).read() == text:
        return
    with open(target, "w") as out:
        out.write(text)


# The kit ships Verilog models for the RVT cells alone. The L and SL cells have
# the same function, so the simulated copy of a netlist names the RVT twin.
# An instance that has the name of a net is illegal in Verilog, and both
# simulators stop on it, so the copy renames such an instance and says so.
def copy_netlist(source, target, tag, rename=None, renamed=None, header=""):
    text = open(need_file(source, "netlist")).read()
    text, count = re.subn(r"\b(\w+_ASAP7_75t)_(L|SL)\b", r"\1_R", text)
    nets = set(re.findall(r"(?m)^\s*(?:wire|input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text))
    clashes = [name for name in re.findall(r"(?m)^\s*\w+\s+(\w+)\s*\(", text) if name in nets]
    for name in clashes:
        text, renamed_count = re.subn(r"(?m)^(\s*\w+\s+)" + re.escape(name) + r"(\s*\()",
                                      r"\g<1>" + name + r"_instance\2", text)
        if renamed_count != 1:
            raise CheckError(f"{source}: instance {name} found {renamed_count} times")
        if renamed is not None:
            renamed[name] = name + "_instance"

    # rename escaped instances for a simulator that cannot look them up
    if rename:
        def replace(match):
            new = rename(match[2])
            if new != match[2] and renamed is not None:
                renamed[match[2]] = new
            return match[1] + "\\" + new + match[3]
        text = re.sub(r"(?m)^(\s*(?!wire\b|input\b|output\b|inout\b)\w+\s+)\\(\S+)(\s+\()", replace, text)
        names = re.findall(r"(?m)^\s*(?!wire\b|input\b|output\b|inout\b|module\b)\w+\s+(\\\S+|\w+)\s+\(", text)
        if len(set(names)) != len(names):
            raise CheckError(f"{source}: two instances share a name after renaming")
    write_if_changed(target, header + text)
    say(tag, f"{source}: {count} LVT and SLVT cells mapped to their RVT models in {os.path.relpath(target, ROOT)}")
    if clashes:
        say(tag, f"{source}: WARNING {len(clashes)} instances share their name with a net, which is not legal "
                 f"Verilog; renamed in the copy, first {clashes[0]}")
    return target


def run(command, log, tag, cwd=ROOT, timeout=3600):
    say(tag, f"running {os.path.basename(command[0])}, log {os.path.relpath(log, ROOT)}")
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    elapsed = time.time() - start
    say(tag, f"{os.path.basename(command[0])} finished in {elapsed:.1f} s with exit code {result.returncode}")
    return result.returncode, elapsed


def tail(log, count=20):
    with open(log, errors="replace") as text:
        return "".join(text.readlines()[-count:])


# Build a Verilator binary of a bench and its netlists. The model is compiled
# at -O1 by default, because at Verilator's default of -Os the C++ of one
# slice takes over ten minutes to compile and runs no faster.
def verilate(top, sources, build, tag, defines=(), includes=(), jobs=VERILATOR_THREADS, fast_optimization="-O1"):
    command = ["verilator", "--binary", "--timing", "-j", str(jobs),
               "-MAKEFLAGS", f"OPT_FAST={fast_optimization}", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "-MAKEFLAGS", "OPT_GLOBAL=-O1",
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", top, "-Mdir", os.path.join(build, "obj"), "-o", top]
    command += [f"+define+{define}" for define in defines]
    command += [f"-I{include}" for include in includes]
    command += sources
    binary = os.path.join(build, "obj", top)

    # reuse a binary built by the same command from files no newer than it
    record = os.path.join(build, "verilate.cmd")
    inputs = list(sources) + [os.path.join(folder, name) for folder in includes for name in os.listdir(folder)
                              if name.endswith((".svh", ".vh"))]
    if os.path.isfile(binary) and os.path.isfile(record) and open(record).read() == " ".join(command) \
            and all(os.path.getmtime(name) < os.path.getmtime(binary) for name in inputs):
        say(tag, f"{os.path.relpath(binary, ROOT)} is up to date")
        return binary, None
    if os.path.isfile(record):
        os.remove(record)

    log = os.path.join(build, "verilate.log")
    code, elapsed = run(command, log, tag)
    if code != 0 or not os.path.isfile(binary):
        raise CheckError(f"Verilator could not build {top}:\n{tail(log)}")
    with open(record, "w") as out:
        out.write(" ".join(command))
    return binary, elapsed


def build_text(seconds):
    return "binary reused" if seconds is None else f"build {seconds:.0f} s"


def finish(tag, passed, summary):
    word = "PASS" if passed else "FAIL"
    print(f"{tag.upper()} {word}: {summary}", flush=True)
    sys.exit(0 if passed else 1)
