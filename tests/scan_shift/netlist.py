# ============================================================================
# netlist.py : reader of flat gate-level Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.S | re.X)


class NetlistError(Exception):
    pass


# Nets are kept bit by bit, a bit of a vector as "name[index]".
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, bits from msb to lsb)
        self.vectors = {}      # vector name -> (msb, lsb)
        self.instances = {}    # instance name -> (cell, {pin bit: net})
        self.parent = {}       # net aliases from assigns

    def net(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def alias(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            self.parent[left] = right


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value
    if position != len(text):
        raise NetlistError(f"unreadable text at offset {position}")


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0
        self.modules = {}

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, value=None):
        if self.index >= len(self.items):
            raise NetlistError("netlist ends early")
        item = self.items[self.index]
        if value is not None and item[1] != value:
            raise NetlistError(f"expected {value!r}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def parse(self):
        while self.index < len(self.items):
            self.take("module")
            module = Module(self.take())
            self.modules[module.name] = module
            self.take("(")
            while self.take() != ")":
                pass
            self.take(";")
            self.body(module)
        return self.modules

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    @staticmethod
    def bits(name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.take()
                    if span is not None:
                        module.vectors[name] = span
                    if word != "wire":
                        module.ports[name] = (word, self.bits(name, span))
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                for a, b in zip(left, right):
                    module.alias(a, b)
            else:
                self.instance(module, word)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if value == ")":
            return []
        self.take()
        if kind == "constant":
            width, digits = value.split("'")
            if digits[0] in "bB" and int(width) == len(digits) - 1:
                return [f"1'b{d}" for d in digits[1:]]
            raise NetlistError(f"constant {value} not handled")
        if kind != "name":
            raise NetlistError(f"unexpected {value!r} in a connection of {module.name}")
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                return self.bits(value, (first, last))
            self.take("]")
            return [f"{value}[{first}]"]
        if value in module.vectors:
            return self.bits(value, module.vectors[value])
        return [value]

    def instance(self, module, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression(module)
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def read(path):
    with open(path) as handle:
        return Parser(handle.read()).parse()
