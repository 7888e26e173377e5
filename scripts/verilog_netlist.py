# Structural Verilog netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

SKIPPED = {"timescale", "default_nettype", "celldefine", "endcelldefine"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        return expand(port, self.ranges.get(port))


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


def expand(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        if text[position] == "`":
            end = text.find("\n", position)
            word = text[position + 1:end if end >= 0 else len(text)].split()
            if not word or word[0] not in SKIPPED:
                raise NetlistError(f"compiler directive not handled: {text[position:end]}")
            position = end if end >= 0 else len(text)
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


class Reader:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of file")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def bounds(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if value == ")":
            return []
        kind = self.items[self.index][0]
        self.take()
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return expand(value, (high, low))
            self.take("]")
            return [f"{value}[{high}]"]
        return expand(value, module.ranges.get(value))


def constant_bits(text):
    if "'" not in text:
        raise NetlistError(f"unsized constant {text}")
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base != "b":
        if any(digit in "xXzZ" for digit in digits):
            raise NetlistError(f"constant {text} is not handled")
        digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
    width = int(width)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(handle.read())
        while reader.peek() is not None:
            keyword = reader.take()
            if keyword != "module":
                raise NetlistError(f"{path}: expected a module, found {keyword!r}")
            module = read_module(reader)
            modules[module.name] = module
    return modules


def read_module(reader):
    module = Module(reader.take())
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            name = reader.take()
            if name != ",":
                module.port_order.append(name)
        reader.take(")")
    reader.take(";")
    while True:
        word = reader.take()
        if word == "endmodule":
            return module
        if word in ("input", "output", "inout", "wire"):
            bounds = reader.bounds()
            while True:
                name = reader.take()
                module.ranges[name] = bounds
                if word != "wire":
                    module.ports[name] = word
                if reader.take() == ";":
                    break
        elif word == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
        else:
            cell = word
            name = reader.take()
            reader.take("(")
            connections = {}
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                connections[pin] = reader.expression(module)
                reader.take(")")
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append(Instance(cell, name, connections))
