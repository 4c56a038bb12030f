# Flat timing sessions

import argparse
import hashlib
import os
import subprocess
import sys
import time

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["ss", "ff"]
HERE = os.path.dirname(os.path.abspath(__file__))


def inputs(slice_build, top_build, constraints, sdc):
    files = [
        os.path.join(slice_build, "views.tcl"),
        os.path.join(slice_build, "6_final.v"),
        os.path.join(slice_build, "6_final.spef"),
        os.path.join(top_build, "6_final.v"),
        os.path.join(top_build, "6_final.spef"),
        os.path.join(HERE, "flat_session.tcl"),
        sdc,
    ]
    if os.path.isdir(constraints):
        files += sorted(os.path.join(constraints, name) for name in os.listdir(constraints) if name.endswith(".sdc"))
    return list(dict.fromkeys(files))


# A session is reused while its inputs keep their size, time and content of
# the constraints.
def signature(files):
    digest = hashlib.sha256()
    for path in files:
        status = os.stat(path)
        digest.update(f"{path} {status.st_size} {status.st_mtime_ns}\n".encode())
        if path.endswith((".sdc", ".tcl")):
            with open(path, "rb") as handle:
                digest.update(handle.read())
    return digest.hexdigest()


def complete(out):
    path = os.path.join(out, "result.txt")
    return os.path.isfile(path) and open(path).read().rstrip().endswith("complete")


def main():
    parser = argparse.ArgumentParser(description="run the flat timing sessions, each mode and corner on its own")
    parser.add_argument("--slice-build", default="build/mfib_slice")
    parser.add_argument("--top-build", default="build/mfib")
    parser.add_argument("--constraints", default="constraints/mfib")
    parser.add_argument("--out", default="build/checks/sta/flat")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--sdc", help="one constraints file for every session, in place of MODE.sdc")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    # list the sessions and find those to run
    pending = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            sdc = arguments.sdc or os.path.join(arguments.constraints, f"{mode}.sdc")
            out = os.path.join(arguments.out, f"{mode}_{corner}")
            files = inputs(arguments.slice_build, arguments.top_build, arguments.constraints, sdc)
            missing = [path for path in files if not os.path.isfile(path)]
            if missing:
                print(f"FAIL  {mode} {corner}: cannot read {', '.join(missing)}", flush=True)
                sys.exit(1)
            stamp = signature(files)
            stamp_path = os.path.join(out, "inputs.sha256")
            if complete(out) and os.path.isfile(stamp_path) and open(stamp_path).read().strip() == stamp:
                print(f"{mode} {corner}: inputs unchanged, reusing {out}", flush=True)
                continue
            pending.append((mode, corner, sdc, out, stamp))

    # run them, at most --jobs at once
    running = []
    failed = []
    while pending or running:
        while pending and len(running) < arguments.jobs:
            mode, corner, sdc, out, stamp = pending.pop(0)
            os.makedirs(out, exist_ok=True)
            for name in ("result.txt", "inputs.sha256"):
                if os.path.exists(os.path.join(out, name)):
                    os.remove(os.path.join(out, name))
            environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SDC=sdc, FLAT_OUT=out,
                               SLICE_BUILD=arguments.slice_build, TOP_BUILD=arguments.top_build)
            log = open(os.path.join(out, "session.log"), "w")
            process = subprocess.Popen(["sta", "-no_splash", "-threads", "1", "-exit",
                                        os.path.join(HERE, "flat_session.tcl")],
                                       env=environment, stdout=log, stderr=subprocess.STDOUT)
            print(f"{mode} {corner}: started, log in {out}/session.log", flush=True)
            running.append((process, log, mode, corner, out, stamp, time.time()))
        time.sleep(2)
        for entry in list(running):
            process, log, mode, corner, out, stamp, start = entry
            if process.poll() is None:
                continue
            running.remove(entry)
            log.close()
            minutes = (time.time() - start) / 60
            if process.returncode == 0 and complete(out):
                with open(os.path.join(out, "inputs.sha256"), "w") as handle:
                    handle.write(stamp + "\n")
                print(f"{mode} {corner}: done in {minutes:.1f} min", flush=True)
            else:
                errors = [line.rstrip() for line in open(os.path.join(out, "session.log"))
                          if line.startswith("Error")][:3]
                print(f"FAIL  {mode} {corner}: session ended without a result after {minutes:.1f} min "
                      f"(exit {process.returncode}) {' | '.join(errors)}", flush=True)
                failed.append(f"{mode} {corner}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
