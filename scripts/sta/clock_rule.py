# Clock controller rule

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CONTROLLER = "u_clock_controller"
CONTROLLER_OUTPUT = ("u_clock_controller.u_clock_mux.u_select", "Y")
TAP = "u_tap"
SLICE = "mfib_slice"
PLURAL = {"sram": "SRAMs", "clock gate": "clock gates", "latch": "latches", "flop": "flops", "scan flop": "scan flops"}

failures = []
lines = []


def say(text):
    print(text, flush=True)
    lines.append(text)


def fail(text):
    say(f"FAIL  {text}")
    failures.append(text)


class RuleError(Exception):
    pass


# Walk back from a clock pin through buffers and inverters to the first
# other driver: a port, or a cell output.
def clock_source(design, instance, pin):
    net = design.pin_net(instance, pin)
    if net is None:
        return ("unconnected", f"{instance}/{pin}"), 0
    if isinstance(net, str):
        return ("tied", net), 0
    inversions = 0
    seen = set()
    while True:
        if net.driver is None:
            return ("undriven", net.name), inversions
        name, out = net.driver
        if name == "port":
            return ("port", out), inversions
        if name in seen:
            return ("loop", name), inversions
        seen.add(name)
        master = design.module.instances[name].master
        if netlist.BUFFER.match(master) and out == "Y":
            step = "A"
        elif netlist.INVERTER.match(master) and out == "Y":
            inversions += 1
            step = "A"
        else:
            return ("cell", name, out, master), inversions
        net = design.pin_net(name, step)
        if not isinstance(net, netlist.Net):
            return ("tied" if net else "unconnected", f"{name}/{step}"), inversions


def describe(source):
    if source[0] == "cell":
        return f"{source[1]}/{source[2]} ({source[3]})"
    return f"{source[0]} {source[1]}"


# Clock pins of one module: sequential cells, clock gates and macros.
def clock_pins(module, masters):
    found = []
    for name, instance in module.instances.items():
        master = instance.master
        if master in masters and masters[master]["class"].startswith("BLOCK"):
            pins = [pin for pin, data in masters[master]["pins"].items()
                    if data["use"] == "CLOCK" or pin.lower() in ("clk", "clock")]
            found.extend((name, pin, "sram") for pin in pins)
        elif netlist.CLOCK_GATE.match(master):
            found.append((name, "CLK", "clock gate"))
        elif netlist.LATCH.match(master):
            found.append((name, "CLK", "latch"))
        elif netlist.FLOP.match(master):
            found.append((name, "CLK", "scan flop" if netlist.SCAN_FLOP.match(master) else "flop"))
        elif master in masters and any(data["use"] == "CLOCK" for data in masters[master]["pins"].values()):
            raise RuleError(f"{name} is a {master}, a clocked cell that the rule does not know")
    return found


# The controller's own inputs: walk back through the cells of its mux, taking
# only the clock pin of a clock gate, to the ports that feed it.
def controller_sources(design):
    name, pin = CONTROLLER_OUTPUT
    mux = CONTROLLER_OUTPUT[0].rsplit(".", 1)[0] + "."
    instance = design.module.instances[name]
    pending = [(name, input_pin) for input_pin in instance.connections if input_pin != pin]
    sources = set()
    seen = set()
    while pending:
        cell, input_pin = pending.pop()
        if (cell, input_pin) in seen:
            continue
        seen.add((cell, input_pin))
        source, _ = clock_source(design, cell, input_pin)
        if source[0] != "cell":
            sources.add(describe(source))
            continue
        driver, out, master = source[1], source[2], source[3]
        if (driver, out) == CONTROLLER_OUTPUT:
            sources.add("the controller's own output")
        elif netlist.FLOP.match(master):
            continue
        elif driver.startswith(mux) and netlist.CLOCK_GATE.match(master):
            pending.append((driver, "CLK"))
        elif driver.startswith(mux):
            inputs = [p for p, bits in design.module.instances[driver].connections.items() if p != out and bits]
            pending.extend((driver, p) for p in inputs)
        else:
            sources.add(describe(source))
    return sources


def main():
    parser = argparse.ArgumentParser(description="check that every flop is clocked through the clock controller")
    parser.add_argument("--views", required=True, help="views.tcl that lists the LEF files")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    counts = {}
    try:
        say(f"reading {arguments.views} and its LEF files")
        masters = netlist.read_lef(netlist.lefs_from_views(arguments.views))
        for path in (arguments.slice_netlist, arguments.top_netlist):
            if not os.path.isfile(path):
                raise RuleError(f"cannot read {path}")
        say(f"reading {arguments.slice_netlist} and {arguments.top_netlist}")
        modules = netlist.read_verilog([arguments.slice_netlist])
        top_modules = netlist.read_verilog([arguments.top_netlist])
        if SLICE not in modules or "mfib" not in top_modules:
            raise RuleError(f"expected module {SLICE} in the slice netlist and mfib in the top netlist")
        if SLICE in top_modules:
            raise RuleError(f"{arguments.top_netlist} defines {SLICE} again")
        top_modules[SLICE] = modules[SLICE]
        slice_design = netlist.Design(modules[SLICE], masters, modules)
        top_design = netlist.Design(top_modules["mfib"], masters, top_modules)

        # one controller, at the top
        muxes = [name for name in top_design.module.instances if name.endswith("u_clock_mux.u_select")]
        say(f"controller outputs at the top: {', '.join(muxes) or 'none'}")
        if muxes != [CONTROLLER_OUTPUT[0]]:
            fail(f"expected exactly one controller output, {CONTROLLER_OUTPUT[0]}, found {len(muxes)}")
            raise RuleError("no single controller to check against")
        gates = [name for name, instance in top_design.module.instances.items()
                 if netlist.CLOCK_GATE.match(instance.master) and not name.startswith(CONTROLLER + ".")]
        if gates:
            fail(f"mfib: {len(gates)} clock gates outside the controller, first {gates[0]}")
        slice_gates = [name for name, instance in slice_design.module.instances.items()
                       if netlist.CLOCK_GATE.match(instance.master) or "u_clock_mux" in name]
        if slice_gates:
            fail(f"{SLICE}: holds {len(slice_gates)} clock gates or muxes, first {slice_gates[0]}")

        # the controller's inputs come from the clock ports alone
        sources = controller_sources(top_design)
        say(f"controller clock inputs: {', '.join(sorted(sources))}")
        wrong = sorted(source for source in sources if source not in ("port clk", "port scan_clk"))
        if wrong:
            fail(f"the controller is fed from {', '.join(wrong)}, not only the ports clk and scan_clk")

        # each slice's clk pin at the top
        slices = sorted(name for name, instance in top_design.module.instances.items() if instance.master == SLICE)
        say(f"{len(slices)} slices: {', '.join(slices)}")
        slice_roots = {}
        for name in slices:
            source, inversions = clock_source(top_design, name, "clk")
            slice_roots[name] = (source, inversions)
            say(f"  {name}/clk from {describe(source)}{', inverted' if inversions % 2 else ''}")

        # every clock pin in a slice, traced to its clk port
        inside = []
        for name, pin, kind in clock_pins(slice_design.module, masters):
            source, inversions = clock_source(slice_design, name, pin)
            inside.append((name, pin, kind, source, inversions))

        # classify every clock pin of the flat design
        violations = []

        def judge(level, path, kind, source, inversions):
            owner = path.split("/")[0]
            if kind == "clock gate" and owner.startswith(CONTROLLER + "."):
                key = "controller clock gates"
                good = source == ("port", "clk") or source == ("port", "scan_clk")
            elif owner.startswith(TAP + "."):
                key = "TAP flops on jtag_tck"
                good = source == ("port", "jtag_tck")
            elif owner.startswith(CONTROLLER + "."):
                key = "controller flops on clk"
                good = source == ("port", "clk")
            else:
                key = f"{level} {PLURAL[kind]} through the controller"
                good = source[:3] == ("cell",) + CONTROLLER_OUTPUT
            if good:
                counts[key] = counts.get(key, 0) + 1
                if inversions % 2:
                    counts[f"{key}, clock inverted"] = counts.get(f"{key}, clock inverted", 0) + 1
            else:
                violations.append(f"{path} ({kind}) clocked from {describe(source)}, expected as for {key}")

        for name, pin, kind in clock_pins(top_design.module, masters):
            source, inversions = clock_source(top_design, name, pin)
            judge("top", f"{name}/{pin}", kind, source, inversions)
        for instance in slices:
            root, root_inversions = slice_roots[instance]
            for name, pin, kind, source, inversions in inside:
                if source == ("port", "clk"):
                    judge("slice", f"{instance}/{name}/{pin}", kind, root, inversions + root_inversions)
                else:
                    judge("slice", f"{instance}/{name}/{pin}", kind, source, inversions)

        say("clock pins by class:")
        for key in sorted(counts):
            say(f"  {counts[key]:7d}  {key}")
        say(f"  {len(violations):7d}  violations")
        for text in violations[:20]:
            fail(text)
        if len(violations) > 20:
            fail(f"{len(violations) - 20} more violations")
    except (RuleError, netlist.NetlistError, OSError) as error:
        fail(str(error))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failures or not counts:
        print(f"clock rule: FAIL, report in {arguments.out}")
        sys.exit(1)
    print(f"clock rule: PASS, report in {arguments.out}")


if __name__ == "__main__":
    main()
