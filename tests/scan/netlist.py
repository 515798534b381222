# ============================================================================
# netlist.py : bit-level reader for structural Verilog
# ============================================================================

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=\#])
""", re.VERBOSE)

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError("unparsed text %r" % gap.strip()[:40])
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:] if SIMPLE.match(value[1:]) else value
            kind = "name"
        tokens.append((kind, value))
    if text[position:].strip():
        raise ValueError("unparsed text %r" % text[position:].strip()[:40])
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["1'b%d" % ((value >> i) & 1) for i in reversed(range(32))]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += (digit if digit != "?" else "z") * per_digit
            else:
                bits += bin(int(digit, 16))[2:].zfill(per_digit)
    width = int(size) if size else len(bits)
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = bits.rjust(width, fill)[-width:]
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, name):
        return self.bits_of(name)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise ValueError("expected %r, found %r" % (expected, value))
        self.index += 1
        return value

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (value, high)]
        return module.bits_of(value)

    def declaration(self, module, keyword):
        span = None
        if self.peek() == "[":
            span = self.range()
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                module.direction[name] = keyword
            if self.peek() == "=":
                self.take("=")
                left = module.bits_of(name)
                module.assigns.append((left, self.expression(module)))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            token = self.peek()
            if token in KEYWORDS:
                self.take()
                self.declaration(module, token)
            elif token == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    module.assigns.append((left, self.expression(module)))
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            else:
                self.instance(module, self.take())
        self.take("endmodule")
        return module


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokenize(strip_comments(handle.read())))
        while parser.index < len(parser.tokens):
            if parser.peek() == "timescale" or parser.peek() == "`":
                parser.take()
                continue
            module = parser.module()
            modules[module.name] = module
    return modules


def read_interfaces(path):
    """Port directions and ranges of every module in a model library."""
    text = strip_comments(open(path).read())
    interfaces = {}
    for match in re.finditer(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*|\\\S+)\s*(.*?)\bendmodule", text, re.S):
        name = match.group(1)
        words = re.findall(r"\[\s*\d+\s*:\s*\d+\s*\]|[A-Za-z_][A-Za-z0-9_$]*|[;,()=]", match.group(2))
        direction = {}
        ranges = {}
        current = None
        span = None
        for word in words:
            if word in ("input", "output", "inout"):
                current = word
                span = None
            elif word.startswith("["):
                if current is not None:
                    bounds = re.findall(r"\d+", word)
                    span = (int(bounds[0]), int(bounds[1]))
            elif word in (";", "=", ")"):
                current = None
            elif word in (",", "(", "reg", "wire", "logic"):
                continue
            elif current is not None:
                direction[word] = current
                if span is not None:
                    ranges[word] = span
        interfaces[name] = (direction, ranges)
    return interfaces
