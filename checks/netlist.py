import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri", "reg"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def width(self, name):
        msb, lsb = self.ranges.get(name, (None, None))
        return 1 if msb is None else abs(msb - lsb) + 1

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        msb, lsb = self.ranges.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()


class Reader:
    def __init__(self, path):
        self.path = path
        self.stream = list(tokens(Path(path).read_text(), path))
        self.index = 0

    def peek(self):
        if self.index >= len(self.stream):
            return (None, None, self.stream[-1][2] if self.stream else 0)
        return self.stream[self.index]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind is None:
            raise NetlistError(f"{self.path}: ends inside a statement")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def fail(self, text):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {text}")

    def integer(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """A connection or assign operand as a list of bit names, most significant first."""
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d*)'[sS]?([bBhHoOdD])([0-9a-fA-FxXzZ_?]+)", value)
            if not match:
                return [f"const:{value}"]
            width = int(match.group(1) or 32)
            digits = match.group(3).replace("_", "")
            if match.group(2) in "bB":
                text = digits
            elif match.group(2) in "hH" and re.fullmatch(r"[0-9a-fA-F]+", digits):
                text = bin(int(digits, 16))[2:]
            elif match.group(2) in "dD" and digits.isdigit():
                text = bin(int(digits))[2:]
            else:
                self.fail(f"unsupported constant {value}")
            text = text.rjust(width, "0")[-width:]
            return [f"const:{bit}" for bit in text]
        if kind in ("name", "escaped"):
            name = self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = self.integer()
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = self.integer()
                    self.take("]")
                    step = -1 if msb >= lsb else 1
                    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                self.take("]")
                return [f"{name}[{msb}]"]
            return module.bits(name)
        self.fail(f"unexpected '{value}' in an expression")

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.take())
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
                msb, lsb = self.range()
                while True:
                    name = self.take()
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    self.fail("assign of unequal widths")
                module.assigns += list(zip(target, source))
            elif kind in ("name", "escaped"):
                master = self.take()
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))
            else:
                self.fail(f"unexpected '{value}'")


def read(path):
    """Every module of a structural netlist, by name. Anything else in the file is an error."""
    if not Path(path).is_file():
        raise NetlistError(f"{path}: no such netlist")
    reader = Reader(path)
    modules = {}
    while reader.peek()[0] is not None:
        module = reader.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules
