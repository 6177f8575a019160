"""Reader for flat structural Verilog, as written by synthesis and by OpenROAD."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "tri", "supply0", "supply1", "reg", "logic")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value, match.start(), match.end()))
    return tokens


def plain(name):
    """Name without the escape character, as used for lookups."""
    return name[1:].rstrip() if name.startswith("\\") else name


def escaped(name):
    """Name as it must be written in Verilog."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def constant_bits(text):
    width, _, rest = text.partition("'")
    if not rest:
        value = int(text)
        return [str((value >> index) & 1) for index in reversed(range(32))]
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == 10:
        bits = [str((int(digits) >> index) & 1) for index in reversed(range(width))]
        return bits
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += ["x" if digit == "x" else "z"] * per_digit
        else:
            value = int(digit, base)
            bits += [str((value >> index) & 1) for index in reversed(range(per_digit))]
    bits = bits[-width:] if len(bits) >= width else ["0"] * (width - len(bits)) + bits
    return bits


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins          # pin name -> list of bit names, most significant first
        self.start = start        # character span of the statement in the file
        self.end = end


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # port names in header order
        self.directions = {}      # port name -> input, output or inout
        self.ranges = {}          # vector name -> (msb, lsb)
        self.instances = []
        self.assigns = []         # (target bit, source bit)
        self.span = (0, 0)
        self.header = (0, 0)      # span of the port list

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                result += self.bits(port)
        return result


class Netlist:
    def __init__(self, paths):
        self.modules = {}
        self.texts = {}
        for path in paths:
            with open(path) as handle:
                text = handle.read()
            self.texts[path] = text
            for module in parse(text):
                module.path = path
                self.modules[module.name] = module


def parse(text):
    tokens = tokenize(text)
    modules = []
    position = 0
    while position < len(tokens):
        kind, value, start, _ = tokens[position]
        if kind == "name" and value == "module":
            module, position = parse_module(tokens, position)
            modules.append(module)
        else:
            position += 1
    return modules


def parse_module(tokens, position):
    module_start = tokens[position][2]
    module = Module(tokens[position + 1][1])
    position += 2
    if tokens[position][1] == "#":
        depth = 0
        while True:
            value = tokens[position][1]
            depth += value == "("
            depth -= value == ")"
            position += 1
            if depth == 0 and value == ")":
                break
    if tokens[position][1] == "(":
        header_start = tokens[position][2]
        position += 1
        direction = None
        vector = None
        while tokens[position][1] != ")":
            kind, value = tokens[position][:2]
            if value in DIRECTIONS:
                direction = value
                vector = None
            elif value == "[":
                vector, position = parse_range(tokens, position)
                continue
            elif kind in ("name", "escaped") and value not in ("wire", "logic", "reg", "signed"):
                module.ports.append(value)
                if direction:
                    module.directions[value] = direction
                    if vector:
                        module.ranges[value] = vector
            position += 1
        module.header = (header_start, tokens[position][3])
    while tokens[position][1] != ";":
        position += 1
    position += 1

    while True:
        kind, value, start, _ = tokens[position]
        if value == "endmodule":
            module.span = (module_start, tokens[position][3])
            return module, position + 1
        if value in DECLARATIONS:
            position = parse_declaration(module, tokens, position)
        elif value == "assign":
            position = parse_assign(module, tokens, position)
        elif kind in ("name", "escaped"):
            position = parse_instance(module, tokens, position)
        else:
            position += 1


def parse_range(tokens, position):
    # [msb:lsb] with plain numbers
    msb = int(tokens[position + 1][1])
    if tokens[position + 2][1] == ":":
        lsb = int(tokens[position + 3][1])
        return (msb, lsb), position + 5
    return (msb, msb), position + 3


def parse_declaration(module, tokens, position):
    direction = tokens[position][1]
    position += 1
    vector = None
    while tokens[position][1] != ";":
        kind, value = tokens[position][:2]
        if value == "[":
            vector, position = parse_range(tokens, position)
            continue
        if kind in ("name", "escaped") and value not in DECLARATIONS and value != "signed":
            if vector:
                module.ranges[value] = vector
            if direction in DIRECTIONS:
                module.directions[value] = direction
        position += 1
    return position + 1


def parse_expression(module, tokens, position):
    """Returns the bits of an expression, most significant first, and the next position."""
    kind, value = tokens[position][:2]
    if value == "{":
        bits = []
        position += 1
        while tokens[position][1] != "}":
            if tokens[position][1] == ",":
                position += 1
                continue
            part, position = parse_expression(module, tokens, position)
            bits += part
        return bits, position + 1
    if kind == "number":
        return constant_bits(value), position + 1
    if kind in ("name", "escaped"):
        position += 1
        if position < len(tokens) and tokens[position][1] == "[":
            (msb, lsb), position = parse_range(tokens, position)
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)], position
        return module.bits(value), position
    raise ValueError(f"unexpected {value!r} in an expression of {module.name}")


def parse_assign(module, tokens, position):
    target, position = parse_expression(module, tokens, position + 1)
    position += 1  # =
    source, position = parse_expression(module, tokens, position)
    for left, right in zip(reversed(target), reversed(source)):
        module.assigns.append((left, right))
    while tokens[position][1] != ";":
        position += 1
    return position + 1


def parse_instance(module, tokens, position):
    start = tokens[position][2]
    master = tokens[position][1]
    position += 1
    if tokens[position][1] == "#":
        depth = 0
        position += 1
        while True:
            value = tokens[position][1]
            depth += value == "("
            depth -= value == ")"
            position += 1
            if depth == 0:
                break
    name = tokens[position][1]
    position += 1
    pins = {}
    position += 1  # (
    while tokens[position][1] != ")":
        if tokens[position][1] == ".":
            pin = tokens[position + 1][1]
            position += 3  # . name (
            if tokens[position][1] == ")":
                pins[pin] = []
            else:
                pins[pin], position = parse_expression(module, tokens, position)
            position += 1  # )
        else:
            position += 1
    position += 1
    end = tokens[position][3]
    module.instances.append(Instance(master, name, pins, start, end))
    return position + 1
