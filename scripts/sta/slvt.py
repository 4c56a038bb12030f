# SLVT share of standard cells

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402

LIMIT_PCT = 25.0

failures = []
lines = []


def say(text):
    print(text, flush=True)
    lines.append(text)


def fail(text):
    say(f"FAIL  {text}")
    failures.append(text)


def measure(label, block):
    standard, left_out = cells.standard_cells(block)
    threshold = {}
    for _, master, area in standard:
        vt = master.rsplit("_", 1)[-1]
        count, total = threshold.get(vt, (0, 0.0))
        threshold[vt] = (count + 1, total + area)
    say(f"{label}: {len(standard)} standard cells; left out: "
        f"{', '.join(f'{count} {key}' for key, count in sorted(left_out.items())) or 'nothing'}")
    for vt, (count, area) in sorted(threshold.items()):
        say(f"  {vt:3} {count:7d} cells ({100 * count / len(standard):5.1f}%)  {area:10.1f} um2")
    unknown = sorted(vt for vt in threshold if vt not in ("L", "R", "SL"))
    if unknown:
        fail(f"{label}: masters of unknown threshold voltage suffix {', '.join(unknown)}")
    return len(standard), threshold.get("SL", (0, 0.0))[0]


def verdict(label, total, slvt):
    share = 100 * slvt / total
    state = "PASS" if share <= LIMIT_PCT else "FAIL"
    say(f"{state}  {label}: {slvt} SLVT of {total} standard cells, {share:.2f}% (limit {LIMIT_PCT:.0f}%)")
    if state == "FAIL":
        failures.append(label)


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells, per level and in all")
    parser.add_argument("--slice-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    slice_counts = top_counts = None
    try:
        say(f"reading {arguments.slice_odb}")
        slice_counts = measure(cells.SLICE, cells.load(arguments.slice_odb, cells.SLICE))
        verdict(cells.SLICE, *slice_counts)
    except cells.CellError as error:
        fail(str(error))
    try:
        say(f"reading {arguments.top_odb}")
        top = cells.load(arguments.top_odb, "mfib")
        copies = cells.slice_instances(top)
        if len(copies) != cells.SLICES:
            raise cells.CellError(f"mfib holds {len(copies)} {cells.SLICE} instances, expected {cells.SLICES}")
        top_counts = measure("mfib", top)
        verdict("mfib", *top_counts)
    except cells.CellError as error:
        fail(str(error))
    if slice_counts and top_counts:
        verdict(f"whole design (mfib and {cells.SLICES} slices)",
                top_counts[0] + cells.SLICES * slice_counts[0], top_counts[1] + cells.SLICES * slice_counts[1])
    else:
        fail("whole design not counted, since a level could not be read")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failures:
        print(f"slvt: FAIL, report in {arguments.out}")
        sys.exit(1)
    print(f"slvt: PASS, report in {arguments.out}")


if __name__ == "__main__":
    main()
