# Hold buffer area

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402

LIMIT_PCT = 10.0
MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["ss", "ff"]

failures = []
lines = []


def say(text):
    print(text, flush=True)
    lines.append(text)


def fail(text):
    say(f"FAIL  {text}")
    failures.append(text)


# Sum the hold cells of one level, with the masters that they use.
def measure(label, block, patterns):
    standard, left_out = cells.standard_cells(block)
    area = sum(cell[2] for cell in standard)
    hold = [cell for cell in standard if cells.matches(cell[0], patterns)]
    hold_area = sum(cell[2] for cell in hold)
    masters = {}
    for _, master, _ in hold:
        masters[master] = masters.get(master, 0) + 1
    say(f"{label}: {len(standard)} standard cells, {area:.1f} um2; "
        f"left out: {', '.join(f'{count} {key}' for key, count in sorted(left_out.items())) or 'nothing'}")
    say(f"{label}: {len(hold)} hold cells named {' or '.join(patterns)}, {hold_area:.1f} um2: "
        f"{', '.join(f'{count} {name}' for name, count in sorted(masters.items())) or 'none'}")
    return area, hold_area


def verdict(label, area, hold_area):
    share = 100 * hold_area / area
    state = "PASS" if share < LIMIT_PCT else "FAIL"
    say(f"{state}  {label}: hold cells {hold_area:.1f} of {area:.1f} um2, {share:.2f}% (limit under {LIMIT_PCT:.0f}%)")
    if state == "FAIL":
        failures.append(label)


def main():
    parser = argparse.ArgumentParser(description="hold buffer area against cell area, per level and in all")
    parser.add_argument("--slice-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--flat-out", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--patterns", nargs="+", default=["hold*"], help="instance names of hold cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    slice_figures = top_figures = None
    try:
        say(f"reading {arguments.slice_odb}")
        slice_figures = measure(cells.SLICE, cells.load(arguments.slice_odb, cells.SLICE), arguments.patterns)
        verdict(cells.SLICE, *slice_figures)
    except cells.CellError as error:
        fail(str(error))
    try:
        say(f"reading {arguments.top_odb}")
        top = cells.load(arguments.top_odb, "mfib")
        copies = cells.slice_instances(top)
        if len(copies) != cells.SLICES:
            raise cells.CellError(f"mfib holds {len(copies)} {cells.SLICE} instances, expected {cells.SLICES}")
        top_figures = measure("mfib", top, arguments.patterns)
        verdict("mfib", *top_figures)
    except cells.CellError as error:
        fail(str(error))
    if slice_figures and top_figures:
        verdict(f"whole design (mfib and {cells.SLICES} slices)",
                top_figures[0] + cells.SLICES * slice_figures[0], top_figures[1] + cells.SLICES * slice_figures[1])
    else:
        fail("whole design not measured, since a level could not be read")

    # The hold cells serve every mode, so each mode's flat hold result is stated.
    for mode in MODES:
        slacks = []
        for corner in CORNERS:
            result = os.path.join(arguments.flat_out, f"{mode}_{corner}", "result.txt")
            values = {}
            if os.path.isfile(result):
                text = open(result).read()
                values = dict(line.split(None, 1) for line in text.splitlines() if len(line.split()) == 2)
                if not text.rstrip().endswith("complete"):
                    values = {}
            if "hold_wns" not in values:
                fail(f"{mode}: no complete flat timing session at {corner} in {arguments.flat_out}")
                continue
            slacks.append((float(values["hold_wns"]), corner))
        if len(slacks) == len(CORNERS):
            worst, corner = min(slacks)
            state = "PASS" if worst >= 0 else "FAIL"
            say(f"{state}  {mode}: flat hold {'met' if worst >= 0 else 'not met'}, worst slack {worst:.1f} ps at {corner}")
            if state == "FAIL":
                failures.append(f"{mode} hold")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failures:
        print(f"hold area: FAIL, report in {arguments.out}")
        sys.exit(1)
    print(f"hold area: PASS, report in {arguments.out}")


if __name__ == "__main__":
    main()
