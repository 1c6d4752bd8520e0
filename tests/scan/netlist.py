"""Flat structural Verilog as written by the layout, and scan chains traced through it."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.=:#])
""", re.VERBOSE | re.DOTALL)

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx(\d+|p33|p67)|CKINVDCx\d+(p\d+)?)_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = []


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.items = list(tokens(handle.read(), path))
        self.index = 0

    def peek(self):
        if self.index < len(self.items):
            return self.items[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: ends early")
        kind, value, line = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def take_name(self):
        kind, value, line = self.items[self.index]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: expected a name, found {value!r}")
        self.index += 1
        return value

    def where(self):
        return f"{self.path}:{self.items[min(self.index, len(self.items) - 1)][2]}"


def constant_bits(text):
    size, rest = text.split("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base != "b":
        digits = format(int(digits, {"h": 16, "d": 10}[base]), "b")
    digits = digits.rjust(int(size), "0")[-int(size):]
    return [f"1'b{digit}" for digit in digits]


def read_expression(reader, module):
    """Bits of an expression, most significant first."""
    value = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits += read_expression(reader, module)
            if reader.take() == "}":
                return bits
    if re.match(r"\d+'", value or ""):
        return constant_bits(reader.take())
    name = reader.take_name()
    if reader.peek() == "[":
        reader.take("[")
        high = int(reader.take())
        low = high
        if reader.peek() == ":":
            reader.take(":")
            low = int(reader.take())
        reader.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if name in module.width:
        high, low = module.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    reader = Reader(path)
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.take_name())
        if reader.peek() == "(":
            reader.take("(")
            while reader.peek() != ")":
                module.ports.append(reader.take_name())
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
        reader.take(";")

        while True:
            word = reader.peek()
            if word == "endmodule":
                reader.take()
                break
            if word in ("input", "output", "inout", "wire"):
                reader.take()
                span = None
                if reader.peek() == "[":
                    reader.take("[")
                    high = int(reader.take())
                    reader.take(":")
                    low = int(reader.take())
                    reader.take("]")
                    span = (high, low)
                while True:
                    name = reader.take_name()
                    if span:
                        module.width[name] = span
                    if word != "wire":
                        module.direction[name] = word
                    if reader.take() == ";":
                        break
                continue
            if word == "assign":
                reader.take()
                left = read_expression(reader, module)
                reader.take("=")
                right = read_expression(reader, module)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{reader.where()}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
                continue

            cell = reader.take_name()
            if reader.peek() == "#":
                raise NetlistError(f"{reader.where()}: parameters on instance of {cell}")
            name = reader.take_name()
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take_name()
                reader.take("(")
                bits = [] if reader.peek() == ")" else read_expression(reader, module)
                reader.take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            if name in module.instances:
                raise NetlistError(f"{reader.where()}: instance {name} twice")
            module.instances[name] = (cell, pins)
        modules[module.name] = module
    return modules


def cell_outputs(model_files):
    """Output pins of each cell model, under its RVT name."""
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            header, _, body = match.group(2).partition(";")
            names = set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", header))
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                names.update(name.split()[-1] for name in re.sub(r"\[[^\]]*\]", "", declaration).split(","))
            outputs[CELL_SUFFIX.sub("_ASAP7_75t_R", match.group(1))] = names
    return outputs


def bit_base(pin):
    return pin.split("[", 1)[0]


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Level:
    """One netlist module with its drivers, and the chains of its sub-levels."""

    def __init__(self, module, outputs, sublevels=None):
        self.module = module
        self.outputs = outputs
        self.sublevels = sublevels or {}
        self.driver = {}
        self.loads = {}
        for name, direction in module.direction.items():
            if direction == "input":
                for bit in self.port_bits(name):
                    self.driver[bit] = ("port", bit)
        for left, right in module.assigns:
            self.set_driver(left, ("assign", right))
        for instance, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.set_driver(net, ("pin", instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def port_bits(self, name):
        if name in self.module.width:
            high, low = self.module.width[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def is_output(self, cell, pin):
        if cell in self.sublevels:
            return self.sublevels[cell].module.direction.get(bit_base(pin)) == "output"
        key = CELL_SUFFIX.sub("_ASAP7_75t_R", cell)
        if key not in self.outputs:
            raise NetlistError(f"no model for cell {cell}")
        return bit_base(pin) in self.outputs[key]

    def set_driver(self, net, driver):
        if net.startswith("1'b"):
            raise NetlistError(f"{self.module.name}: a constant is driven")
        if net in self.driver:
            raise NetlistError(f"{self.module.name}: net {plain(net)} has two drivers")
        self.driver[net] = driver

    def source(self, net, through_gates=False):
        """The port behind a net through buffers and inverters, and the inversions on the way."""
        inversions = 0
        seen = set()
        while True:
            if net.startswith("1'b"):
                return None, inversions, f"tied to {net}"
            if net in seen:
                return None, inversions, f"loop at {plain(net)}"
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None, inversions, f"{plain(net)} has no driver"
            if driver[0] == "port":
                return driver[1], inversions, None
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            cell, pins = self.module.instances[instance]
            if BUFFER.match(cell):
                net = pins["A"]
            elif INVERTER.match(cell):
                inversions += 1
                net = pins["A"]
            elif through_gates and CLOCK_GATE.match(cell):
                net = pins["CLK"]
            else:
                return None, inversions, f"{plain(net)} comes from {cell} {plain(instance)}"

    def check_scan_enable(self, instance):
        cell, pins = self.module.instances[instance]
        port, inversions, problem = self.source(pins.get("SE", "1'bx"))
        if problem or port != "scan_en" or inversions % 2:
            return f"SE of {plain(instance)} is not scan_en ({problem or port})"
        return None

    def clock_of(self, instance, pin):
        cell, pins = self.module.instances[instance]
        port, inversions, problem = self.source(pins.get(pin, "1'bx"), through_gates=True)
        if problem:
            return None, f"clock of {plain(instance)}: {problem}"
        if inversions % 2:
            return None, f"clock of {plain(instance)} is inverted"
        return port, None

    def trace(self, out_bit, in_base="scan_in"):
        """Walks a chain from its scan_out bit back to a scan_in bit."""
        chain = {"flops": [], "inversions": 0, "clocks": set(), "start": None, "problems": []}
        net = out_bit
        seen = set()
        while True:
            if net in seen:
                chain["problems"].append(f"loop at {plain(net)}")
                break
            seen.add(net)
            if net.startswith("1'b"):
                chain["problems"].append(f"tied to {net} after {len(chain['flops'])} flops from scan_out")
                break
            driver = self.driver.get(net)
            if driver is None:
                chain["problems"].append(f"{plain(net)} has no driver")
                break
            if driver[0] == "port":
                if bit_base(driver[1]) != in_base:
                    chain["problems"].append(f"starts at port {driver[1]}")
                chain["start"] = driver[1]
                break
            if driver[0] == "assign":
                net = driver[1]
                continue

            instance, pin = driver[1], driver[2]
            cell, pins = self.module.instances[instance]
            if SCAN_FLOP.match(cell) and pin == "QN":
                chain["flops"].append(plain(instance))
                chain["inversions"] += 1
                clock, problem = self.clock_of(instance, "CLK")
                chain["clocks"].add(clock)
                for issue in (problem, self.check_scan_enable(instance)):
                    if issue:
                        chain["problems"].append(issue)
                net = pins.get("SI", "1'bx")
            elif BUFFER.match(cell):
                net = pins["A"]
            elif INVERTER.match(cell):
                chain["inversions"] += 1
                net = pins["A"]
            elif cell in self.sublevels and bit_base(pin) == "scan_out":
                index = int(pin[len("scan_out["):-1])
                inner = self.sublevels[cell].chains[index]
                chain["flops"] += [f"{plain(instance)}.{flop}" for flop in reversed(inner["flops"])]
                chain["inversions"] += inner["inversions"]
                chain["problems"] += [f"{plain(instance)}: {problem}" for problem in inner["problems"]]
                for inner_clock in inner["clocks"]:
                    clock, problem = self.clock_of(instance, inner_clock) if inner_clock else (None, None)
                    chain["clocks"].add(clock)
                    if problem:
                        chain["problems"].append(problem)
                if inner["start"] != f"scan_in[{index}]":
                    chain["problems"].append(f"{plain(instance)} chain {index} starts at {inner['start']}")
                    break
                net = pins.get(f"scan_in[{index}]", "1'bx")
            else:
                chain["problems"].append(f"passes through {cell} {plain(instance)}")
                break
        chain["flops"].reverse()
        return chain

    def scan_flops(self):
        return [name for name, (cell, pins) in self.module.instances.items() if SCAN_FLOP.match(cell)]

    def plain_flops(self):
        return [name for name, (cell, pins) in self.module.instances.items() if PLAIN_FLOP.match(cell)]

    def clock_gates(self):
        return [name for name, (cell, pins) in self.module.instances.items() if CLOCK_GATE.match(cell)]

    def trace_all(self):
        width = self.module.width.get("scan_out")
        if width is None or self.module.direction.get("scan_out") != "output":
            raise NetlistError(f"{self.module.name} has no scan_out bus")
        self.chains = [self.trace(f"scan_out[{bit}]") for bit in range(min(width), max(width) + 1)]
        return self.chains
