# Flat timing summary

import argparse
import os
import re
import sys

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["ss", "ff"]


def read_result(out):
    path = os.path.join(out, "result.txt")
    if not os.path.isfile(path):
        return None
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            values[words[0]] = words[1]
        elif words == ["complete"]:
            values["complete"] = True
    return values


# Read the endpoint rows of a report in the end format, worst first.
def endpoints(path):
    rows = []
    for line in open(path):
        match = re.match(r"^(\S+).*\s(-?\d+\.\d+) \((VIOLATED|MET)\)\s*$", line)
        if match:
            rows.append((float(match.group(2)), match.group(1), line.rstrip()))
    return sorted(rows)


def worst_endpoints(path, count):
    if not os.path.isfile(path):
        return [f"    {path} is missing"]
    return ["    " + row[2] for row in endpoints(path) if row[0] < 0][:count]


def main():
    parser = argparse.ArgumentParser(description="summarize the flat timing sessions")
    parser.add_argument("--out", default="build/checks/sta/flat")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--summary", default="build/checks/sta/flat_timing.txt")
    arguments = parser.parse_args()

    failures = []
    rows = []
    details = []
    worst = []
    header = (f"{'mode':8} {'corner':6} {'setup WNS':>10} {'at flops':>9} {'setup TNS':>11} {'hold WNS':>9} "
              f"{'hold TNS':>10} {'unannotated':>12}  verdict")
    for mode in arguments.modes:
        for corner in arguments.corners:
            out = os.path.join(arguments.out, f"{mode}_{corner}")
            values = read_result(out)
            if not values or not values.get("complete"):
                rows.append(f"{mode:8} {corner:6} {'no result':>10}  FAIL (session did not finish, see {out})")
                failures.append(f"{mode} {corner}")
                continue
            try:
                setup_wns, flop_wns, setup_tns, hold_wns, hold_tns = (
                    float(values[key]) for key in ("setup_wns", "flop_setup_wns", "setup_tns", "hold_wns", "hold_tns"))
                unannotated = int(values["unannotated_drivers"]) + int(values["partially_unannotated_drivers"])
            except (KeyError, ValueError) as error:
                rows.append(f"{mode:8} {corner:6} unreadable result ({error})  FAIL")
                failures.append(f"{mode} {corner}")
                continue
            problems = []
            log = os.path.join(out, "session.log")
            spef_warnings = [line.rstrip() for line in open(log) if re.match(r"^Warning \d+: \S+\.spef line", line)] \
                if os.path.isfile(log) else []
            if spef_warnings:
                problems.append("SPEF")
                details.append(f"  {mode} {corner}: {len(spef_warnings)} warnings from reading the SPEF files, first:")
                details.append(f"    {spef_warnings[0]}")

            # A constraint that matches nothing in the flat netlist leaves its paths timed as if it were absent.
            sdc_warnings = [line.rstrip() for line in open(log) if re.match(r"^Warning \d+: \S+\.sdc line", line)] \
                if os.path.isfile(log) else []
            if sdc_warnings:
                problems.append("constraints")
                lines_hit = sorted(set(re.match(r"^Warning \d+: (\S+\.sdc line \d+)", line).group(1)
                                       for line in sdc_warnings))
                details.append(f"  {mode} {corner}: {len(sdc_warnings)} warnings from the constraints at "
                               f"{', '.join(lines_hit)}, first:")
                details.append(f"    {sdc_warnings[0]}")
            if setup_wns < 0:
                problems.append("setup")
                details.append(f"  {mode} {corner} setup, worst endpoints:")
                details.extend(worst_endpoints(os.path.join(out, "setup_end.txt"), 5))
            if hold_wns < 0:
                problems.append("hold")
                details.append(f"  {mode} {corner} hold, worst endpoints:")
                details.extend(worst_endpoints(os.path.join(out, "hold_end.txt"), 5))
            if unannotated:
                problems.append("parasitics")
                details.append(f"  {mode} {corner}: {unannotated} drivers without full parasitics, "
                               f"see {out}/session.log")
            for check in ("setup", "hold"):
                report = os.path.join(out, f"{check}_end.txt")
                rows_found = endpoints(report) if os.path.isfile(report) else []
                if rows_found:
                    worst.append(f"  {mode:8} {corner:3} {check:5} {rows_found[0][0]:8.1f}  {rows_found[0][1]}")
                else:
                    problems.append(f"no {check} endpoints in {report}")
            verdict = "PASS" if not problems else "FAIL (" + ", ".join(problems) + ")"
            if problems:
                failures.append(f"{mode} {corner}")
            rows.append(f"{mode:8} {corner:6} {setup_wns:10.1f} {flop_wns:9.1f} {setup_tns:11.1f} {hold_wns:9.1f} "
                        f"{hold_tns:10.1f} {unannotated:12d}  {verdict}")

    text = ["Flat timing of mfib with six mfib_slice copies, extracted parasitics, slack in ps.",
            "The setup WNS covers every endpoint, lockup latches included, and the column 'at flops' only flop data pins.",
            "", header]
    text += rows
    if worst:
        text += ["", "Worst endpoint of each session (slack in ps):"] + worst
    if details:
        text += [""] + details
    os.makedirs(os.path.dirname(os.path.abspath(arguments.summary)), exist_ok=True)
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    if failures:
        print(f"flat timing: FAIL in {len(failures)} of {len(rows)} sessions ({', '.join(failures)})")
        sys.exit(1)
    print(f"flat timing: PASS in all {len(rows)} sessions, summary in {arguments.summary}")


if __name__ == "__main__":
    main()
