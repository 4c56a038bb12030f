# Instances and nets of a written netlist

import re

from common import CheckError

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out", "walk_out", "scan_out", "mbist_fail",
               "mbist_fail_addr"}
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(" + NAME + r"(?:\[\d+\])?|\{[^}]*\}|[^()\s]*)\s*\)")


def bare(name):
    return name.strip().lstrip("\\")


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins

    def outputs(self):
        return {pin: net for pin, net in self.pins.items() if pin in OUTPUT_PINS}

    def inputs(self):
        return {pin: net for pin, net in self.pins.items() if pin not in OUTPUT_PINS}


# Read one module of a netlist: its ports and its instances, keyed by name
# without the escape.
def read_module(path, module):
    text = open(path).read()
    start = re.search(r"(?m)^module\s+" + re.escape(module) + r"\b", text)
    if not start:
        raise CheckError(f"{path}: no module {module}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    header_end = body.index(";")
    if re.search(r"(?m)^\s*assign\b", body):
        raise CheckError(f"{path}: module {module} has assign statements, which this reader does not follow")
    ports = set()
    for declaration in re.finditer(r"(?m)^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(" + NAME + r")\s*;",
                                   body):
        name = bare(declaration.group(3))
        width = declaration.group(2)
        if width:
            high, low = (int(x) for x in re.findall(r"\d+", width))
            ports.update(f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(name)
    instances = {}
    for match in INSTANCE.finditer(body, header_end):
        master = match.group(1)
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {pin: bare(net) for pin, net in PIN.findall(match.group(3)) if net}
        instances[bare(match.group(2))] = Instance(master, bare(match.group(2)), pins)
    if not instances:
        raise CheckError(f"{path}: module {module} holds no instances")
    return ports, instances


# Map each net to the instance pin that drives it.
def drivers(instances):
    driven = {}
    for instance in instances.values():
        for pin, net in instance.outputs().items():
            driven[net] = (instance, pin)
    return driven


def is_sequential(master):
    return re.match(r"(SDF|DFF|DHL|DLL|ICG|ASYNC)", master) is not None or master in ("mfib_slice", "fakeram_256x64")
