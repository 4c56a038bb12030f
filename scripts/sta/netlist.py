# Structural netlist reader

import gzip
import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE)

DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"(?m)(^|[^\\\S])//.*$", r"\1", text)
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"cannot read {gap.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        found.append((kind, value))
    if text[position:].strip():
        raise NetlistError(f"cannot read {text[position:].strip()[:40]!r}")
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.connections = {}


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else (None, None)

    def next(self):
        item = self.peek()
        if item[0] is None:
            raise NetlistError("unexpected end of the netlist")
        self.index += 1
        return item

    def expect(self, value):
        kind, found = self.next()
        if found != value:
            raise NetlistError(f"expected {value!r}, found {found!r} (token {self.index})")

    def name(self):
        kind, value = self.next()
        if kind != "name":
            raise NetlistError(f"expected a name, found {value!r} (token {self.index})")
        return value

    def number(self):
        kind, value = self.next()
        if kind != "number":
            raise NetlistError(f"expected a number, found {value!r} (token {self.index})")
        return int(value)

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.expect("[")
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return high, low

    # Parse an expression into bit nets, most significant first.
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.next()
            bits = []
            while True:
                if self.peek()[1] == "}":
                    self.next()
                    return bits
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.next()
            return bits
        if kind == "constant":
            self.next()
            return constant_bits(value)
        if kind == "name":
            self.next()
            if self.peek()[1] == "[":
                self.next()
                high = self.number()
                if self.peek()[1] == ":":
                    self.next()
                    low = self.number()
                    self.expect("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                self.expect("]")
                return [f"{value}[{high}]"]
            return module.bits(value)
        raise NetlistError(f"cannot read an expression at {value!r} (token {self.index})")

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.next()
            while self.peek()[1] != ")":
                kind, value = self.next()
                if kind == "name" and value not in DIRECTIONS:
                    module.ports.append(value)
            self.next()
        self.expect(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.next()
                return module
            if value in DIRECTIONS or value in ("wire", "tri", "supply0", "supply1"):
                self.next()
                span = self.optional_range()
                while True:
                    name = self.name()
                    if value in DIRECTIONS:
                        module.directions[name] = value
                        if name not in module.ports:
                            module.ports.append(name)
                    if span is not None:
                        module.ranges[name] = span
                    if self.peek()[1] == ",":
                        self.next()
                        continue
                    self.expect(";")
                    break
                continue
            if value == "assign":
                self.next()
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases.extend(zip(left, right))
                continue
            if kind == "name":
                self.instance(module)
                continue
            raise NetlistError(f"unexpected {value!r} in module {module.name}")

    def instance(self, module):
        master = self.name()
        if self.peek()[1] == "#":
            raise NetlistError(f"parameterized instance of {master} in {module.name}")
        instance = Instance(master, self.name())
        self.expect("(")
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.name()
            self.expect("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.expect(")")
            instance.connections[pin] = bits
            if self.peek()[1] == ",":
                self.next()
        self.next()
        self.expect(";")
        if instance.name in module.instances:
            raise NetlistError(f"instance {instance.name} twice in {module.name}")
        module.instances[instance.name] = instance


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0].lower() != "s" else value[1].lower()
    digits = value[1:] if value[0].lower() != "s" else value[2:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(d, 16):04b}" if d.isalnum() and d.lower() not in "xz" else d * 4 for d in digits)
    else:
        bits = f"{int(digits, 8 if base == 'o' else 10):b}"
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_verilog(paths):
    modules = {}
    for path in paths:
        parser = Parser(tokens(read_text(path)))
        while parser.peek()[0] is not None:
            keyword = parser.name()
            if keyword != "module":
                raise NetlistError(f"{path}: expected a module, found {keyword!r}")
            module = parser.module()
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} defined twice")
            modules[module.name] = module
    return modules


# Read pin directions and the class of every LEF macro.
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": "", "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin]["direction"] = words[1].lower()
            elif words[0] == "USE" and pin is not None:
                master["pins"][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif pin is None and words[1] in masters and masters[words[1]] is master:
                    master = None
    return masters


def lefs_from_views(path):
    files = []
    for line in read_text(path).splitlines():
        if line.startswith("set lefs") or line.startswith("lappend lefs"):
            files.extend(re.findall(r"\S+\.lef", line))
    if not files:
        raise NetlistError(f"no LEF files named in {path}")
    return files


class Net:
    __slots__ = ("name", "driver", "loads")

    def __init__(self, name):
        self.name = name
        self.driver = None
        self.loads = []


class Design:
    """One module with its nets joined, and every pin's direction known."""

    def __init__(self, module, masters, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.nets = {}
        self.pins = {}
        for port in module.ports:
            direction = module.directions.get(port)
            for bit in module.bits(port):
                self.add_port(bit, direction)
        for instance in module.instances.values():
            directions = pin_directions(instance.master, masters, modules)
            for pin, bits in instance.connections.items():
                if not bits:
                    continue
                names = pin_bit_names(instance.master, pin, len(bits), masters, modules)
                for name, bit in zip(names, bits):
                    if name not in directions:
                        raise NetlistError(f"{instance.name}: {instance.master} has no pin {name}")
                    if bit.startswith("1'b"):
                        self.pins[(instance.name, name)] = bit
                        continue
                    net = self.net(bit)
                    self.pins[(instance.name, name)] = net
                    if directions[name] == "output":
                        self.set_driver(net, (instance.name, name))
                    else:
                        net.loads.append((instance.name, name))

    def add_port(self, bit, direction):
        net = self.net(bit)
        if direction == "input":
            self.set_driver(net, ("port", bit))
        elif direction == "output":
            net.loads.append(("port", bit))
        else:
            raise NetlistError(f"port {bit} of {self.module.name} is {direction}")

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            self.parent[right] = left

    def root(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name

    def net(self, bit):
        name = self.root(bit)
        if name not in self.nets:
            self.nets[name] = Net(name)
        return self.nets[name]

    def set_driver(self, net, driver):
        if net.driver is not None and net.driver != driver:
            raise NetlistError(f"net {net.name} in {self.module.name} has two drivers: {net.driver} and {driver}")
        net.driver = driver

    def pin_net(self, instance, pin):
        return self.pins.get((instance, pin))


def pin_directions(master, masters, modules):
    if master in modules:
        module = modules[master]
        found = {}
        for port in module.ports:
            for bit in module.bits(port):
                found[bit] = module.directions[port]
        return found
    if master in masters:
        return {pin: data["direction"] for pin, data in masters[master]["pins"].items()}
    raise NetlistError(f"cell {master} is neither a module nor a LEF macro")


def pin_bit_names(master, pin, width, masters, modules):
    if master in modules:
        bits = modules[master].bits(pin)
    else:
        pins = masters[master]["pins"]
        if pin in pins:
            bits = [pin]
        else:
            indices = sorted((int(name[len(pin) + 1:-1]) for name in pins
                              if name.startswith(pin + "[") and name.endswith("]")), reverse=True)
            bits = [f"{pin}[{index}]" for index in indices]
    if len(bits) != width:
        raise NetlistError(f"pin {pin} of {master} has {len(bits)} bits, connected to {width}")
    return bits


# cell kinds by master name
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
LATCH = re.compile(r"^(DHL|DLL)x\d")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
CLOCK_GATE = re.compile(r"^ICG")
