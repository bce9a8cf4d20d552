"""Reader of the layout's structural Verilog, one net name per bit."""

import re

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{},;.:=#])",
    re.S,
)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError("line %d: cannot read %r" % (line, text[position:position + 20]))
        position = match.end()
        kind = match.lastgroup
        if kind == "escaped":
            result.append(("name", match.group(kind)[1:]))
        elif kind:
            result.append((kind, match.group(kind)))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (port, index) for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, items):
        self.items = items
        self.at = 0
        self.widths = {}

    def peek(self, offset=0):
        if self.at + offset < len(self.items):
            return self.items[self.at + offset]
        return ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError("unexpected end of the netlist")
        if value is not None and item[1] != value:
            raise NetlistError("expected %r, found %r" % (value, item[1]))
        self.at += 1
        return item

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError("expected a number, found %r" % value)
        return int(value)

    def expression(self):
        """Bits of an expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind != "name":
            raise NetlistError("expected a net, found %r" % value)
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (value, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return ["%s[%d]" % (value, msb)]
        if value in self.widths:
            msb, lsb = self.widths[value]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (value, index) for index in range(msb, lsb + step, step)]
        return [value]

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        self.widths = module.ranges
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            word = self.peek()[1]
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("%s: assign of %d bits from %d" % (module.name, len(left), len(right)))
                for target, source in zip(left, right):
                    instance = Instance("assign", "assign_%s" % target)
                    instance.pins = {"A": [source], "X": [target]}
                    module.instances.append(instance)
            else:
                module.instances.append(self.instance())
        self.take("endmodule")
        return module

    def declaration(self, module, word):
        self.take()
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.take()[1]
            if bits:
                module.ranges[name] = bits
            if word != "wire":
                module.directions[name] = word
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            raise NetlistError("%s: parameters are not expected in a netlist" % cell)
        instance = Instance(cell, self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            instance.pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance


def constant_bits(text):
    if "'" not in text:
        return ["const:%d" % (int(text) & 1)]
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value.lstrip("sS")[0].lower()]
    digits = value.lstrip("sS")[1:].replace("_", "")
    if any(digit in "xXzZ?" for digit in digits):
        return ["const:x"] * int(width or 1)
    number = int(digits, base)
    count = int(width) if width else max(1, number.bit_length())
    return ["const:%d" % ((number >> bit) & 1) for bit in range(count - 1, -1, -1)]


def read(paths):
    """Modules of the files, by name."""
    modules = {}
    for path in paths:
        with open(path) as source:
            parser = Parser(tokens(source.read()))
        while parser.peek()[0] != "end":
            if parser.peek()[1] != "module":
                raise NetlistError("%s: expected a module, found %r" % (path, parser.peek()[1]))
            module = parser.module()
            modules[module.name] = module
    return modules
