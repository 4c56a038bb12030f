# Scan inputs reach only scan inputs
#
# Run under OpenROAD's Python:
#   openroad -python -exit scripts/check_scan_paths.py -- build/mfib_slice/6_final.odb
# The top's functional modes cut the paths into a slice's scan_in pins, since
# the slice's timing view cannot carry scan_en = 0. This check shows, on the
# slice's netlist, that every scan_in reaches only SI pins of scan flops,
# through buffers and inverters, and that every such flop's SE is scan_en
# through buffers alone. With scan_en at 0 those flops take D, so nothing
# from scan_in is stored. It prints PASS or FAIL for each port.

import sys

import odb

PASSING = ("BUF", "HB", "INV")


def passes(master):
    return master.getName().startswith(PASSING)


def reached(net):
    """Input pins that a net reaches through buffers and inverters."""
    sinks, seen, todo = [], set(), [net]
    while todo:
        net = todo.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if passes(inst.getMaster()):
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        todo.append(out.getNet())
            else:
                sinks.append(iterm)
        if net.getBTerms() and any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
            sinks.extend(bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    return sinks


def source_port(net):
    """The input port that drives a net through non-inverting buffers, if any."""
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if not name.startswith(("BUF", "HB")):
            return None
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return None


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    if len(arguments) != 1:
        raise SystemExit("usage: check_scan_paths.py -- DATABASE")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments[0])
    block = database.getChip().getBlock()

    ports = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")),
                   key=lambda bterm: int(bterm.getName()[8:-1]))
    if not ports:
        print("FAIL  no scan_in ports in the database")
        sys.exit(1)
    failures = 0
    total = 0
    for port in ports:
        sinks = reached(port.getNet())
        wrong = [f"{sink.getInst().getName()}/{sink.getMTerm().getName()}" if hasattr(sink, "getInst") else sink.getName()
                 for sink in sinks
                 if not hasattr(sink, "getInst") or sink.getMTerm().getName() != "SI"
                 or not sink.getInst().getMaster().getName().startswith("SDF")]
        enables = [sink.getInst().getName() for sink in sinks
                   if hasattr(sink, "getInst") and sink.getMTerm().getName() == "SI"
                   and source_port(sink.getInst().findITerm("SE").getNet()) != "scan_en"]
        total += len(sinks)
        if not sinks:
            print(f"FAIL  {port.getName():14s} reaches nothing")
            failures += 1
        elif wrong or enables:
            what = f"{len(wrong)} pins that are not SI, first {wrong[0]}" if wrong else \
                f"{len(enables)} flops whose SE is not scan_en through buffers, first {enables[0]}"
            print(f"FAIL  {port.getName():14s} reaches {what}")
            failures += 1
        else:
            print(f"PASS  {port.getName():14s} reaches {len(sinks)} SI pin(s) only, each flop's SE on scan_en")
    print(f"{len(ports) - failures} of {len(ports)} scan inputs reach only scan inputs, {total} pins in all")
    sys.exit(1 if failures else 0)


main()
