# Scan chain balance

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

BALANCE_LIMIT = 0.02

failures = []
lines = []


def say(text):
    print(text, flush=True)
    lines.append(text)


def fail(text):
    say(f"FAIL  {text}")
    failures.append(text)


class ChainError(Exception):
    pass


# Follow one chain back from scan_out to scan_in. The result runs in shift
# order: scan flops, lockup latches, and whole chains of lower levels.
def trace(design, index, lower):
    module = design.module
    net = design.net(f"scan_out[{index}]")
    items = []
    inversions = 0
    buffers = 0
    seen = set()
    while True:
        driver = net.driver
        if driver is None:
            raise ChainError(f"chain {index}: net {net.name} has no driver")
        name, pin = driver
        if name == "port":
            if pin != f"scan_in[{index}]":
                raise ChainError(f"chain {index}: starts at port {pin}, not scan_in[{index}]")
            break
        if driver in seen:
            raise ChainError(f"chain {index}: loops at {name}/{pin}")
        seen.add(driver)
        master = module.instances[name].master
        if netlist.SCAN_FLOP.match(master) and pin in ("QN", "Q"):
            items.append(("flop", name))
            inversions += pin == "QN"
            step = "SI"
        elif netlist.LATCH.match(master) and pin == "Q":
            items.append(("latch", name))
            step = "D"
        elif netlist.BUFFER.match(master) and pin == "Y":
            buffers += 1
            step = "A"
        elif netlist.INVERTER.match(master) and pin == "Y":
            buffers += 1
            inversions += 1
            step = "A"
        elif master in lower and re.fullmatch(r"scan_out\[\d+\]", pin):
            inner = int(pin[9:-1])
            items.append(("chain", name, inner))
            inversions += lower[master][inner]["inversions"]
            step = f"scan_in[{inner}]"
        else:
            raise ChainError(f"chain {index}: {name} ({master}) drives the chain from pin {pin}")
        net = design.pin_net(name, step)
        if net is None or isinstance(net, str):
            raise ChainError(f"chain {index}: pin {name}/{step} is {'tied to ' + net if net else 'unconnected'}")
    items.reverse()
    return {"items": items, "inversions": inversions, "buffers": buffers}


# Read a chain report: per chain its flop count, parity, and the flops and
# lower chains in shift order where the report lists them.
def read_report(path):
    counts = {}
    parity = {}
    listed = {}
    segments = {}
    current = None
    for line in netlist.read_text(path).splitlines():
        row = re.match(r"^(\d+)\s+(\d+)\s+(true|inverted)\s", line)
        if row:
            counts[int(row.group(1))] = int(row.group(2))
            parity[int(row.group(1))] = row.group(3)
            continue
        header = re.match(r"^chain (\d+):", line)
        if header:
            current = int(header.group(1))
            listed[current] = []
            segments[current] = []
            continue
        segment = re.match(r"^\s+slice (\S+) chain (\d+),", line)
        if segment and current is not None:
            segments[current].append((segment.group(1).replace("\\", ""), int(segment.group(2))))
            continue
        entry = re.match(r"^\s+\d+\s+-?[\d.]+\s+-?[\d.]+\s+(\S+)\s*$", line)
        if entry and current is not None:
            listed[current].append(entry.group(1).replace("\\", ""))
    if not counts:
        raise ChainError(f"{path}: no chain rows found")
    return counts, parity, listed, segments


def scan_flops(module):
    return sorted(name for name, instance in module.instances.items() if netlist.SCAN_FLOP.match(instance.master))


def chain_ports(module):
    count = len(module.bits("scan_out")) if "scan_out" in module.ranges else 0
    if count == 0 or len(module.bits("scan_in")) != count:
        raise ChainError(f"{module.name}: scan_in and scan_out buses missing or of different widths")
    return count


# Check one level and return its chains by index.
def check_level(label, design, lower, lower_instances, report_path):
    module = design.module
    count = chain_ports(module)
    say(f"{label}: tracing {count} chains of {module.name}")
    chains = {}
    for index in range(count):
        try:
            chains[index] = trace(design, index, lower)
        except ChainError as error:
            fail(f"{label}: {error}")
    if len(chains) != count:
        return chains

    # every scan flop and every lower chain exactly once
    place = {}
    for index, chain in chains.items():
        for item in chain["items"]:
            key = item[1] if item[0] != "chain" else (item[1], item[2])
            place.setdefault(key, []).append(index)
    flops = scan_flops(module)
    looped = [name for name in flops if design.pin_net(name, "SI") is not None
              and design.pin_net(name, "SI") is design.pin_net(name, "QN")]
    missing = [name for name in flops if name not in place and name not in looped]
    twice = [key for key, where in place.items() if len(where) > 1]
    for name in looped:
        fail(f"{label}: scan flop {name} takes its own QN on SI and is on no chain")
    if missing:
        fail(f"{label}: {len(missing)} scan flops on no chain, first {missing[0]}")
    if twice:
        fail(f"{label}: {len(twice)} elements on more than one chain, first {twice[0]}")
    for instance in lower_instances:
        master = module.instances[instance].master
        for inner in lower[master]:
            if (instance, inner) not in place:
                fail(f"{label}: chain {inner} of {instance} is on no chain")
    on_chains = sum(1 for key in place if not isinstance(key, tuple) and key in module.instances
                    and netlist.SCAN_FLOP.match(module.instances[key].master))
    say(f"{label}: {len(flops)} scan flops, {on_chains} on chains")

    # lengths, parity and the chain report
    counts, parity, listed, segments = read_report(report_path)
    lengths = {}
    say(f"{'chain':>7} {'flops':>6} {'own':>6} {'latches':>8} {'buffers':>8} {'parity':>9} {'report':>7}")
    for index, chain in sorted(chains.items()):
        own = sum(1 for item in chain["items"] if item[0] == "flop")
        latches = sum(1 for item in chain["items"] if item[0] == "latch")
        total = own + sum(lower[module.instances[item[1]].master][item[2]]["length"]
                          for item in chain["items"] if item[0] == "chain")
        chain["length"] = total
        lengths[index] = total
        polarity = "inverted" if chain["inversions"] % 2 else "true"
        say(f"{index:7d} {total:6d} {own:6d} {latches:8d} {chain['buffers']:8d} {polarity:>9} "
            f"{counts.get(index, '-')!s:>7}")
        if index not in counts:
            fail(f"{label}: chain {index} is missing from the chain report")
            continue
        if counts[index] != total:
            fail(f"{label}: chain {index} holds {total} flops, the chain report says {counts[index]}")
        if parity.get(index) != polarity:
            fail(f"{label}: chain {index} is {polarity}, the chain report says {parity.get(index)}")
        if index not in listed:
            fail(f"{label}: the chain report does not list chain {index}")
        else:
            own_names = [item[1] for item in chain["items"] if item[0] == "flop"]
            if listed[index] != own_names:
                where = next((k for k, (a, b) in enumerate(zip(listed[index], own_names)) if a != b),
                             min(len(listed[index]), len(own_names)))
                fail(f"{label}: chain {index} differs from the chain report's order at flop {where + 1}")
        lower_order = [(item[1], item[2]) for item in chain["items"] if item[0] == "chain"]
        if segments.get(index, []) != lower_order:
            fail(f"{label}: chain {index} passes {lower_order}, the chain report says {segments.get(index, [])}")
    extra = sorted(set(counts) - set(chains))
    if extra:
        fail(f"{label}: the chain report lists chains {extra} that the netlist lacks")
    longest = max(lengths.values())
    shortest = min(lengths.values())
    spread = (longest - shortest) / shortest if shortest else float("inf")
    verdict = "PASS" if longest <= (1 + BALANCE_LIMIT) * shortest else "FAIL"
    say(f"{verdict}  {label}: {len(lengths)} chains of {shortest} to {longest} flops, "
        f"{100 * spread:.2f}% apart (limit {100 * BALANCE_LIMIT:.0f}%)")
    if verdict == "FAIL":
        failures.append(f"{label} balance")
    return chains


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains and check their balance")
    parser.add_argument("--views", required=True, help="views.tcl that lists the LEF files")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-report")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        say(f"reading {arguments.views} and its LEF files")
        masters = netlist.read_lef(netlist.lefs_from_views(arguments.views))
        for path in (arguments.slice_netlist, arguments.slice_report):
            if not os.path.isfile(path):
                raise ChainError(f"cannot read {path}")
        say(f"reading {arguments.slice_netlist}")
        modules = netlist.read_verilog([arguments.slice_netlist])
        if "mfib_slice" not in modules:
            raise ChainError(f"{arguments.slice_netlist} holds no module mfib_slice")
        slice_design = netlist.Design(modules["mfib_slice"], masters, modules)
        slice_chains = check_level("mfib_slice", slice_design, {}, [], arguments.slice_report)

        if bool(arguments.top_netlist) != bool(arguments.top_report):
            raise ChainError("the top netlist and the top's chain report go together")
        if arguments.top_netlist:
            for path in (arguments.top_netlist, arguments.top_report):
                if not os.path.isfile(path):
                    raise ChainError(f"cannot read {path}")
            say(f"reading {arguments.top_netlist}")
            top_modules = netlist.read_verilog([arguments.top_netlist])
            if "mfib" not in top_modules:
                raise ChainError(f"{arguments.top_netlist} holds no module mfib")
            if "mfib_slice" in top_modules:
                raise ChainError(f"{arguments.top_netlist} defines mfib_slice again")
            top_modules["mfib_slice"] = modules["mfib_slice"]
            top_design = netlist.Design(top_modules["mfib"], masters, top_modules)
            slices = sorted(name for name, instance in top_design.module.instances.items()
                            if instance.master == "mfib_slice")
            say(f"mfib: {len(slices)} slices: {', '.join(slices)}")
            if len(slice_chains) != chain_ports(modules["mfib_slice"]):
                raise ChainError("the slice's chains could not all be traced, so the top's cannot be")
            check_level("mfib", top_design, {"mfib_slice": slice_chains}, slices, arguments.top_report)
        else:
            fail("mfib: no top netlist given, so the top's chains were not traced")
    except (ChainError, netlist.NetlistError, OSError) as error:
        fail(str(error))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failures:
        print(f"chain balance: {len(failures)} failures, report in {arguments.out}")
        sys.exit(1)
    print(f"chain balance: PASS, report in {arguments.out}")


if __name__ == "__main__":
    main()
