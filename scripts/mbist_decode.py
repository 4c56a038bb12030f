#!/usr/bin/env python3
# MBIST status decoder
#   python3 scripts/mbist_decode.py [--description doc/test/mbist.json] (--bits TDO_BITS | --hex VALUE)
#
# TDO_BITS is the MBIST_STATUS register as shifted out, first bit first.
# VALUE is the register as a hexadecimal number, bit 0 being the first
# shifted out.

import argparse
import json
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DESCRIPTION = os.path.join(ROOT, "doc", "test", "mbist.json")


class DescriptionError(Exception):
    pass


def load(path=DESCRIPTION):
    try:
        description = json.load(open(path))
        description["tap"]["ir_length"]
        description["registers"]["MBIST_STATUS"]["records"]
        description["mbist"]["record_order"]
    except (OSError, ValueError, KeyError) as error:
        raise DescriptionError(f"{path}: not a usable test description ({error})")
    return description


def field(register, name):
    for entry in register["fields"]:
        if entry["name"] == name:
            high, low = entry["bits"]
            return high, low
    raise DescriptionError(f"no field {name}")


def value(bits, high, low):
    return sum(bits[i] << (i - low) for i in range(low, high + 1))


def instruction(description, name):
    for entry in description["tap"]["instructions"]:
        if entry["name"] == name:
            return entry["code"]
    raise DescriptionError(f"no instruction {name}")


# Decode a status register, given as a list of bits with bit 0 first.
# Returns the flags and one entry for each failing macro.
def decode(description, bits):
    status = description["registers"]["MBIST_STATUS"]
    if len(bits) != status["length"]:
        raise DescriptionError(f"the status holds {len(bits)} bits, the description {status['length']}")
    if any(bit not in (0, 1) for bit in bits):
        raise DescriptionError("the status holds bits that are not 0 or 1")
    flags = {name: value(bits, *field(status, name)) for name in ("done", "pass", "aborted")}

    records = status["records"]
    order = description["mbist"]["record_order"]
    slices = {entry["index"]: entry for entry in description["mbist"]["slices"]}
    macros = {entry["index"]: entry for entry in description["mbist"]["macros"]}
    if records["count"] != order["slices"] * order["macros_per_slice"] \
            or len(slices) != order["slices"] or len(macros) != order["macros_per_slice"]:
        raise DescriptionError("the record count does not match the slices and macros")
    if records["first_bit"] + records["count"] * records["width"] > status["length"]:
        raise DescriptionError("the records run past the end of the status register")

    failures = []
    for r in range(records["count"]):
        base = records["first_bit"] + records["width"] * r
        record = bits[base:base + records["width"]]
        failed = value(record, *field(records, "fail"))
        address = value(record, *field(records, "address"))
        if not failed:
            if address:
                raise DescriptionError(f"record {r} holds address {address:#04x} without its fail bit")
            continue
        slice_entry = slices[r // order["macros_per_slice"]]
        macro = macros[r % order["macros_per_slice"]]
        failures.append({
            "record": r,
            "slice": slice_entry["index"],
            "macro": macro["index"],
            "trie_level": slice_entry["trie_levels"][macro["level_in_slice"]],
            "memory": f"level {macro['level']} {macro['memory']}",
            "address": address,
            "table_address": address + macro["table_address_offset"],
            "instance": f"{slice_entry['instance']}.{macro['instance']}",
        })
    return flags, failures


def report(flags, failures):
    lines = [f"done {flags['done']}, pass {flags['pass']}, aborted {flags['aborted']}, "
             f"{len(failures)} failing macro{'s' if len(failures) != 1 else ''}"]
    for entry in failures:
        lines.append(f"record {entry['record']:2d}: slice {entry['slice']} macro {entry['macro']} "
                     f"({entry['memory']}, trie level {entry['trie_level']}), first failing address "
                     f"{entry['address']:#04x} (table address {entry['table_address']}), {entry['instance']}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--description", default=DESCRIPTION)
    given = parser.add_mutually_exclusive_group(required=True)
    given.add_argument("--bits", help="the register as shifted out, first bit first")
    given.add_argument("--hex", help="the register as a number, bit 0 shifted out first")
    args = parser.parse_args()
    try:
        description = load(args.description)
        length = description["registers"]["MBIST_STATUS"]["length"]
        if args.bits:
            bits = [int(c) for c in args.bits.strip()]
        else:
            number = int(args.hex, 16)
            if number >> length:
                raise DescriptionError(f"the value is wider than {length} bits")
            bits = [(number >> i) & 1 for i in range(length)]
        flags, failures = decode(description, bits)
    except (DescriptionError, ValueError) as error:
        print(f"mbist_decode: {error}")
        return 2
    print("\n".join(report(flags, failures)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
