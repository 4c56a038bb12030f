#!/usr/bin/env python3
# Compare the descriptions generated from the databases of a package with the
# committed ones, by content. On a difference, name what differs (the scan
# chains, the pins, the MBIST map, the constraints or the power grid), the
# file and its first differing line, and fail.
#
#   compare_docs.py --built DIR --committed DIR FILE...
#
# FILE is a path under both folders, such as test/scan_chains.csv.
import argparse
import os
import sys

KINDS = [("test/scan", "the scan chains"), ("test/mbist", "the MBIST map"), ("test/pins", "the pins"),
         ("test/constraints", "the constraints"), ("integration_", "the power grid and bumps")]


def kind(name):
    for prefix, text in KINDS:
        if name.startswith(prefix):
            return text
    return "a description"


def first_difference(built, committed):
    for number, (new, old) in enumerate(zip(built, committed), 1):
        if new != old:
            return number, old, new
    number = min(len(built), len(committed)) + 1
    return (number, committed[number - 1] if number <= len(committed) else "(end of file)",
            built[number - 1] if number <= len(built) else "(end of file)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--built", required=True)
    parser.add_argument("--committed", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    differing = []
    for name in args.files:
        paths = [os.path.join(args.built, name), os.path.join(args.committed, name)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            differing.append((name, f"missing: {', '.join(missing)}"))
            continue
        built, committed = (open(path, errors="replace").read().splitlines() for path in paths)
        if built == committed:
            continue
        number, old, new = first_difference(built, committed)
        where = "its sources (line 1: the inputs' checksums)" if number == 1 else f"line {number}"
        differing.append((name, f"{kind(name)}: {where}: committed {old[:160]!r}, built {new[:160]!r}"))
    for name, text in differing:
        print(f"DESCRIPTIONS DIFFER: doc/{name}: {text}")
    if differing:
        kinds = sorted({kind(name) for name, _ in differing})
        print(f"DESCRIPTIONS FAIL: {len(differing)} of {len(args.files)} committed descriptions differ from the "
              f"package's databases ({', '.join(kinds)}); run make test-docs on the release build and commit them")
        return 1
    print(f"DESCRIPTIONS PASS: {len(args.files)} committed descriptions equal the package's, line for line")
    return 0


if __name__ == "__main__":
    sys.exit(main())
