"""Reader of the flat structural Verilog that synthesis and the layout tools write."""
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};,.:=])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.wires = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, pins, line):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.line = line


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment") else 0


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index >= len(self.stream):
            return ("end", "", self.stream[-1][2] if self.stream else 0)
        return self.stream[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of file")
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            raise NetlistError(f"line {token[2]}: expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token

    def width(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take(kind="number")[1])
        self.take(":")
        low = int(self.take(kind="number")[1])
        self.take("]")
        return (high, low)

    def bits(self, name, bounds):
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, module):
        """Bits of a connection, most significant first; constants as '0', '1', 'x' or 'z'."""
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result += self.expression(module)
                if self.peek()[1] == "}":
                    self.take("}")
                    return result
                self.take(",")
        if kind == "number":
            self.take()
            if "'" not in value:
                raise NetlistError(f"line {line}: unsized constant {value}")
            size, digits = value.split("'")
            base = digits[0].lower() if digits[0] not in "sS" else digits[1].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "").lower()
            if base != "b":
                if any(character in "xz?" for character in digits):
                    raise NetlistError(f"line {line}: unknown digits outside binary constant {value}")
                digits = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:]
            digits = digits.replace("?", "z").rjust(int(size), "0")[-int(size):]
            return list(digits)
        if kind != "name":
            raise NetlistError(f"line {line}: expected a net, found {value!r}")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number")[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind="number")[1])
                self.take("]")
                return self.bits(value, (high, low))
            self.take("]")
            return [f"{value}[{high}]"]
        declared = module.ports.get(value, module.wires.get(value, ("", None)))[1]
        return self.bits(value, declared)

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take(kind="name")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.take()
                bounds = self.width()
                while True:
                    name = self.take(kind="name")[1]
                    if value in ("input", "output", "inout"):
                        module.ports[name] = (value, bounds)
                    else:
                        module.wires[name] = (value, bounds)
                    if self.peek()[1] == ";":
                        self.take(";")
                        break
                    self.take(",")
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"line {line}: assign of {len(source)} bits to {len(target)}")
                module.assigns += list(zip(target, source))
            elif kind == "name":
                cell = self.take()[1]
                name = self.take(kind="name")[1]
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take(kind="name")[1]
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(cell, name, pins, line))
            else:
                raise NetlistError(f"line {line}: unexpected {value!r}")


def read(path):
    """Modules of a structural Verilog file, by name."""
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek()[0] != "end":
        if parser.peek()[1] == "`timescale":
            raise NetlistError("compiler directives are not expected in a netlist")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError("no module")
    return modules
