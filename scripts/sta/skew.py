# Core clock skew across the hierarchy

import argparse
import os
import re
import sys

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["ss", "ff"]
SKEW_LIMIT_PS = 100.0
CONTROLLER = "u_clock_controller."


def level_of(path):
    match = re.match(r"^(g_slice\[\d+\]\.u_slice)/", path)
    return match.group(1) if match else "top"


def statistics(values):
    return min(values), sum(values) / len(values), max(values)


def main():
    parser = argparse.ArgumentParser(description="measure the core clock's spread of arrivals in the flat sessions")
    parser.add_argument("--out", default="build/checks/sta/flat")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--summary", default="build/checks/sta/skew.txt")
    parser.add_argument("--worst", type=int, default=5)
    arguments = parser.parse_args()

    failures = []
    text = [f"Core clock arrival at register clock pins, flat mfib with its slices, SRAMs left out, "
            f"limit {SKEW_LIMIT_PS:.0f} ps", ""]
    table = [f"{'mode':8} {'corner':6} {'clock':9} {'pins':>6} {'earliest':>9} {'mean':>8} {'latest':>8} "
             f"{'spread':>7}  verdict"]
    for mode in arguments.modes:
        for corner in arguments.corners:
            out = os.path.join(arguments.out, f"{mode}_{corner}")
            result = os.path.join(out, "result.txt")
            arrivals = os.path.join(out, "arrivals.txt")
            if not os.path.isfile(result) or not open(result).read().rstrip().endswith("complete") \
                    or not os.path.isfile(arrivals):
                table.append(f"{mode:8} {corner:6} no complete session in {out}  FAIL")
                failures.append(f"{mode} {corner}")
                continue
            clock = next((line.split()[1] for line in open(result) if line.startswith("core_clock ")), "?")

            # group the pins by level, the controller's own flops apart
            levels = {}
            controller = []
            pins = []
            for line in open(arrivals):
                words = line.split()
                if len(words) != 3:
                    table.append(f"{mode:8} {corner:6} unreadable line in {arrivals}: {line.strip()}  FAIL")
                    failures.append(f"{mode} {corner}")
                    break
                arrival, master, path = float(words[0]), words[1], words[2]
                if path.startswith(CONTROLLER):
                    controller.append(arrival)
                    continue
                levels.setdefault(level_of(path), []).append(arrival)
                pins.append((arrival, master, path))
            if not pins:
                table.append(f"{mode:8} {corner:6} {clock:9} no register clock pins  FAIL")
                failures.append(f"{mode} {corner}")
                continue
            slices = sorted(name for name in levels if name != "top")
            if len(slices) != 6 or "top" not in levels:
                table.append(f"{mode:8} {corner:6} {clock:9} pins found in {len(slices)} slices and "
                             f"{'the' if 'top' in levels else 'not the'} top  FAIL")
                failures.append(f"{mode} {corner}")

            earliest, mean, latest = statistics([pin[0] for pin in pins])
            spread = latest - earliest
            verdict = "PASS" if spread <= SKEW_LIMIT_PS else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{mode} {corner}")
            table.append(f"{mode:8} {corner:6} {clock:9} {len(pins):6d} {earliest:9.1f} {mean:8.1f} {latest:8.1f} "
                         f"{spread:7.1f}  {verdict}")

            # per level, and the worst pins
            text.append(f"{mode} {corner}, clock {clock}:")
            groups = [("top", levels.get("top", []))] + [(name, levels[name]) for name in slices]
            groups.append(("all slices", [value for name in slices for value in levels[name]]))
            for name, values in groups:
                if values:
                    low, average, high = statistics(values)
                    text.append(f"  {name:22} {len(values):6d} pins  min {low:7.1f}  mean {average:7.1f}  "
                                f"max {high:7.1f}  spread {high - low:6.1f} ps")
            if controller:
                low, average, high = statistics(controller)
                text.append(f"  {'controller own flops':22} {len(controller):6d} pins  min {low:7.1f}  "
                            f"mean {average:7.1f}  max {high:7.1f}  (on the raw clock, not in the spread)")
            ordered = sorted(pins)
            text.append("  earliest pins:")
            text.extend(f"    {arrival:7.1f}  {path} ({master})" for arrival, master, path in ordered[:arguments.worst])
            text.append("  latest pins:")
            text.extend(f"    {arrival:7.1f}  {path} ({master})"
                        for arrival, master, path in reversed(ordered[-arguments.worst:]))
            text.append("")

    text = text + table
    os.makedirs(os.path.dirname(os.path.abspath(arguments.summary)), exist_ok=True)
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    if failures:
        print(f"skew: FAIL in {', '.join(sorted(set(failures)))}")
        sys.exit(1)
    print(f"skew: PASS, summary in {arguments.summary}")


if __name__ == "__main__":
    main()
