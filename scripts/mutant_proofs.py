# Equivalence proofs of the mutants that no test can reach
#   python3 scripts/mutant_proofs.py [--faults] [--build DIR] [--only NAME]

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TAG = "mutant-proof"
SOURCES = "tests/mutants"
TIMEOUT = 900

LEVEL_FILES = ["rtl/mfib_pkg.sv", f"{SOURCES}/proof_pkg.sv", "rtl/mfib_secded_decode.sv", "rtl/mfib_sram.sv",
               "rtl/mfib_mbist_compare.sv", "rtl/mfib_level.sv", "mutant.sv", f"{SOURCES}/fakeram_256x64_box.sv"]
RESULT_FILES = ["rtl/mfib_pkg.sv", "rtl/mfib_rpf_check.sv", "rtl/mfib_result.sv"]

# Each proof names its harness, the patch that makes the mutated level (none:
# the level as written), the harness parameters, and the survivors it settles.
PROOFS = [
    ("s1_reset_dropped", "level_pair", "s1_reset_dropped", {"RESET_MIN": 2},
     "mfib_slice 105 and mfib 19: the S1 register without its reset, with resets of two cycles or more"),
    ("s3_config_read_reset_set", "level_pair", "s3_config_read_reset_set", {"SHARED_WALK": 0},
     "mfib_slice 22: s3_config_read set in reset changes only invalid walk words"),
    ("s4_config_read_reset_set", "level_pair", "s4_config_read_reset_set", {"SHARED_WALK": 0},
     "mfib_slice 28: s4_config_read set in reset changes only invalid walk words"),
    ("invalid_payload_level", "level_pair", None, {"SHARED_WALK": 0},
     "a level as written passes invalid walk words on without touching valid ones"),
    ("invalid_payload_result", "result_pair", None, {},
     "the RPF check and result register answer invalid walk words with rsp_valid low"),
    ("walk_bound", "level_walk", None, {},
     "every level keeps the walk position rule, so no active lookup reaches trie level 16"),
    ("empty_test_dropped_level16", "level_pair", "empty_test_dropped", {"WALK_LEVEL": 16},
     "mfib 105: the empty-node test of trie level 16, which no active lookup reaches"),
]

# Each of these must fail with a counterexample: a mutant that is not
# equivalent, or a proof above without the condition that it rests on.
FAULTS = [
    ("s1_lookup_reset_set", "level_pair", "s1_lookup_reset_set", {"RESET_MIN": 2},
     "s1_lookup set in reset starts a lookup after every reset"),
    ("s1_reset_dropped_short_reset", "level_pair", "s1_reset_dropped", {"RESET_MIN": 1},
     "the S1 register without its reset, under a one-cycle reset"),
    ("s4_valid_reset_set", "level_pair", "s4_valid_reset_set", {"SHARED_WALK": 0},
     "s4 valid set in reset sends an invalid word on as valid"),
    ("s4_config_read_reset_set_strict", "level_pair", "s4_config_read_reset_set", {},
     "s4_config_read set in reset, compared on invalid walk words too"),
    ("result_every_cycle", "result_pair", None, {"EVERY_CYCLE": 1},
     "rsp_data compared while rsp_valid is low"),
    ("last_depth_child", "level_walk", "last_depth_child", {},
     "a child taken at depth 7 breaks the walk position rule"),
    ("empty_test_dropped_level15", "level_pair", "empty_test_dropped", {"WALK_LEVEL": 15},
     "the empty-node test dropped at trie level 15, which lookups reach"),
]


def say(text):
    print(f"[{TAG}] {text}", flush=True)


# Write the job: a copy of the level with the patch applied and renamed, and
# the sby file. The SRAMs are cut out, and the two copies of a pair read the
# same free data, which is sound because the harness also proves that both
# copies make the same accesses.
def prepare(work, harness, patch, parameters):
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    mutant = os.path.join(work, "mutant.sv")
    if patch:
        subprocess.run(["patch", "-s", "-o", mutant, os.path.join(ROOT, "rtl/mfib_level.sv"),
                        os.path.join(ROOT, SOURCES, f"{patch}.patch")], check=True)
    else:
        shutil.copy(os.path.join(ROOT, "rtl/mfib_level.sv"), mutant)
    text = open(mutant).read()
    text, renamed = re.subn(r"(?m)^module mfib_level$", "module mfib_level_mutant", text)
    if renamed != 1:
        raise RuntimeError(f"{mutant}: module mfib_level not found once")
    open(mutant, "w").write(text)

    files = (LEVEL_FILES if harness != "result_pair" else RESULT_FILES) + [f"{SOURCES}/{harness}.sv"]
    sources = [os.path.join(work, name) if name == "mutant.sv" else os.path.join(ROOT, name) for name in files]
    overrides = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    script = [f"read_slang {' '.join(os.path.basename(name) for name in sources)} --top {harness} {overrides}",
              f"hierarchy -top {harness}",
              "flatten"]
    if harness != "result_pair":
        script.append("delete t:fakeram_256x64")
    if harness == "level_pair":
        script += [f"connect -set u_b.{memory}_data u_a.{memory}_data" for memory in ("node0", "node1", "result")]
    script += ["setundef -undriven -anyseq", "setundef -zero -init"]
    job = ["[options]", "mode prove", "", "[engines]", "abc pdr", "", "[script]"] + script + ["", "[files]"] + sources
    open(os.path.join(work, "proof.sby"), "w").write("\n".join(job) + "\n")


# Run sby and return its verdict: PASS, FAIL with a counterexample, or the
# reason that it decided nothing
def prove(work):
    log = os.path.join(work, "sby.log")
    with open(log, "w") as out:
        try:
            subprocess.run(["sby", "-f", "proof.sby"], cwd=work, stdout=out, stderr=subprocess.STDOUT,
                           timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            return "TIMEOUT", log
    text = open(log).read()
    done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    if not done:
        return "ERROR", log
    if done[-1] == "FAIL" and "counterexample trace" not in text:
        return "FAIL without a trace", log
    return done[-1], log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", action="store_true", help="run the non-equivalent twins, which must fail")
    parser.add_argument("--build", default="build/mutant_proofs")
    parser.add_argument("--only", help="run one proof by name")
    arguments = parser.parse_args()

    jobs = FAULTS if arguments.faults else PROOFS
    expected = "FAIL" if arguments.faults else "PASS"
    if arguments.only:
        jobs = [job for job in jobs if job[0] == arguments.only]
        if not jobs:
            say(f"no proof named {arguments.only}")
            return 1
    build = os.path.join(ROOT, arguments.build, "faults" if arguments.faults else "proofs")

    # Run each proof and compare its verdict with the expected one
    misses = []
    for name, harness, patch, parameters, purpose in jobs:
        work = os.path.join(build, name)
        prepare(work, harness, patch, parameters)
        start = time.time()
        verdict, log = prove(work)
        seconds = time.time() - start
        matched = verdict == expected
        say(f"{name}: {verdict} in {seconds:.0f} s, {'as expected' if matched else 'expected ' + expected}; {purpose}")
        if verdict == "FAIL":
            failed = re.findall(r"failed assertion \S+ at (\S+) step (\d+)", open(log).read())
            if failed:
                say(f"{name}: first failed assertion at {failed[0][0]}, step {failed[0][1]}")
        if not matched:
            say(f"{name}: log {os.path.relpath(log, ROOT)}")
            misses.append(name)

    # Report the verdict
    kind = "MUTANT-PROOF-FAULTS" if arguments.faults else "MUTANT-PROOFS"
    if misses:
        print(f"{kind} FAIL: {len(jobs) - len(misses)} of {len(jobs)} as expected, missed {', '.join(misses)}")
        return 1
    print(f"{kind} PASS: {len(jobs)} of {len(jobs)} {'failed' if arguments.faults else 'proved'} as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
