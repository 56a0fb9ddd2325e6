# structural Verilog netlists as written by the layout tools, flattened into a connectivity
import re

from chain_trace import Connectivity
from layout_files import read_text

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def lex(text, path):
    words = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        words.append((kind, value))
    return words


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, words, path):
        self.words = words
        self.path = path
        self.at = 0

    def peek(self):
        return self.words[self.at][1] if self.at < len(self.words) else None

    def take(self, expected=None):
        if self.at >= len(self.words):
            raise NetlistError(f"{self.path}: ends early")
        value = self.words[self.at][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}'")
        self.at += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.take()
                    if word != "wire":
                        module.directions[name] = word.upper()
                    if span is not None:
                        module.ranges[name] = span
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                module.instances.append(self.instance(word))

    def instance(self, master):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on {master} are not read")
        name = self.take()
        self.take("(")
        connections = []
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            expression = None if self.peek() == ")" else self.expression()
            self.take(")")
            connections.append((pin, expression))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return master, name, connections

    # An expression becomes a list of bits, most significant first, each ("net", name, index) or
    # ("const", value).
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        kind, value = self.words[self.at]
        self.at += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [("net", value, index) for index in range(high, low + step, step)]
            self.take("]")
            return [("net", value, high)]
        return [("whole", value, None)]


def constant_bits(text):
    if "'" not in text:
        return [("const", bit) for bit in format(int(text), "032b")]
    width, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        digits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [("const", bit) for bit in digits]


def read_netlists(paths):
    modules = {}
    for path in paths:
        parsed = Parser(lex(read_text(path), path), path).modules()
        for name, module in parsed.items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


class Flattener:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.connectivity = Connectivity()
        self.alias = {}

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first

    def bits(self, module, prefix, expression, mapping):
        result = []
        for bit in expression:
            if bit[0] == "const":
                result.append(f"const{bit[1]}")
                continue
            kind, name, index = bit
            if kind == "whole":
                span = module.ranges.get(name)
                indexes = [None] if span is None else range(span[0], span[1] + (-1 if span[0] >= span[1] else 1),
                                                             -1 if span[0] >= span[1] else 1)
                for each in indexes:
                    result.append(self.local(prefix, bit_name(name, each), mapping))
            else:
                result.append(self.local(prefix, bit_name(name, index), mapping))
        return result

    @staticmethod
    def local(prefix, name, mapping):
        if name in mapping:
            return mapping[name]
        return prefix + name

    def port_bits(self, module, name):
        span = module.ranges.get(name)
        if span is None:
            return [name]
        step = -1 if span[0] >= span[1] else 1
        return [f"{name}[{index}]" for index in range(span[0], span[1] + step, step)]

    def flatten(self, top):
        if top not in self.modules:
            raise NetlistError(f"no module {top}")
        module = self.modules[top]
        for port in module.ports:
            for bit in self.port_bits(module, port):
                self.connectivity.add_port(bit, module.directions.get(port, ""), bit)
        self.expand(module, "", {})
        connectivity = self.connectivity
        if self.alias:
            merged = Connectivity()
            merged.masters = connectivity.masters
            merged.directions = connectivity.directions
            for (instance, pin), net in connectivity.pins.items():
                merged.connect(instance, pin, self.find(net))
            for port, net in connectivity.port_nets.items():
                merged.add_port(port, connectivity.port_directions[port], self.find(net))
            connectivity = merged
        return connectivity

    def expand(self, module, prefix, mapping):
        for left, right in module.assigns:
            left_bits = self.bits(module, prefix, left, mapping)
            right_bits = self.bits(module, prefix, right, mapping)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: an assign joins {len(left_bits)} bits to {len(right_bits)}")
            for first, second in zip(left_bits, right_bits):
                self.join(first, second)
        for master, name, connections in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                inner = {}
                for pin, expression in connections:
                    if expression is None:
                        continue
                    outer = self.bits(module, prefix, expression, mapping)
                    inner_bits = self.port_bits(child, pin)
                    if len(outer) != len(inner_bits):
                        raise NetlistError(f"{path}.{pin}: {len(outer)} bits for a {len(inner_bits)}-bit port")
                    inner.update(zip(inner_bits, outer))
                self.expand(child, path + "/", inner)
                continue
            cell = self.library.masters.get(master)
            if cell is None:
                raise NetlistError(f"{path}: cell {master} is in no LEF")
            directions = {pin: entry.direction for pin, entry in cell.pins.items()}
            self.connectivity.add_instance(path, master, directions)
            for pin, expression in connections:
                if expression is None:
                    continue
                nets = self.bits(module, prefix, expression, mapping)
                if len(nets) == 1:
                    self.connectivity.connect(path, pin, nets[0])
                else:
                    for offset, net in enumerate(nets):
                        self.connectivity.connect(path, f"{pin}[{len(nets) - 1 - offset}]", net)
