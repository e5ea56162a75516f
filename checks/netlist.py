"""Readers for flat gate-level Verilog, DEF components and LEF sizes"""

import re


class CheckError(Exception):
    """An input that the checks cannot read"""


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{},;.:=\#-])
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|^\s*`[^\n]*", re.S | re.M)


def tokenize(text, path):
    text = COMMENT.sub(" ", text)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        elif kind == "string":
            kind = "symbol"
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # (direction, name, bits)
        self.vectors = {}          # name -> list of bit names, MSB first
        self.instances = []        # (instance, master, {pin: [bit nets]})
        self.assigns = []          # (left bit, right bit)


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.path}: file ends early")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()[1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def bits_of(self, name, bounds):
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"{self.path}: bad concatenation near '{separator}'")
        if kind == "number":
            return constant_bits(value)
        if kind in ("name", "escaped"):
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    second = int(self.take()[1])
                    self.take("]")
                    return self.bits_of(value, (first, second))
                self.take("]")
                return [f"{value}[{first}]"]
            return list(module.vectors.get(value, [value]))
        raise CheckError(f"{self.path}: cannot read the expression at '{value}'")

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        if self.peek()[1] == "(":
            self.skip_group("(", ")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        right = fit(right, len(left))
                    module.assigns.extend(zip(left, right))
                    if self.take()[1] == ";":
                        break
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise CheckError(f"{self.path}: unexpected '{value}' in module {module.name}")

    def declaration(self, module):
        direction = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "signed", "logic"):
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            bits = self.bits_of(name, bounds)
            if bounds is not None:
                module.vectors[name] = bits
            if direction in ("input", "output", "inout"):
                module.ports.append((direction, name, bits))
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.extend(zip(bits, fit(self.expression(module), len(bits))))
            if self.take()[1] == ";":
                return

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        name = self.take()[1]
        if self.peek()[1] == "[":
            raise CheckError(f"{self.path}: instance array {name} is not supported")
        pins = {}
        self.take("(")
        if self.peek()[1] == ")":
            self.take(")")
        else:
            while True:
                if self.peek()[1] != ".":
                    raise CheckError(f"{self.path}: instance {name} connects by order, not by name")
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                if self.take()[1] == ")":
                    break
        self.take(";")
        module.instances.append((name, master, pins))


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(31, -1, -1)]
    width, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == 2:
        bits = list(digits)
    elif any(char in "xz?" for char in digits):
        bits = ["x"] * width
    else:
        value = int(digits, base)
        bits = ["1" if value >> bit & 1 else "0" for bit in range(width - 1, -1, -1)]
    bits = fit(bits, width, pad="0")
    return ["1'b" + bit for bit in bits]


def fit(bits, width, pad="1'b0"):
    if len(bits) >= width:
        return bits[len(bits) - width:]
    return [pad] * (width - len(bits)) + bits


def read_verilog(path):
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    parser = Parser(tokens, path)
    modules = {}
    while parser.index < len(tokens):
        kind, value = parser.peek()
        if value == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            raise CheckError(f"{path}: unexpected '{value}' outside a module")
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise CheckError(f"no module {name}")
        return modules[name]
    used = {master for module in modules.values() for _, master, _ in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise CheckError(f"cannot tell the top module among {sorted(module.name for module in tops)}")
    return tops[0]


def flat_instances(modules, module, prefix=""):
    """Leaf instances of a module as (path, master), through any hierarchy"""
    for name, master, _ in module.instances:
        if master in modules:
            yield from flat_instances(modules, modules[master], f"{prefix}{name}/")
        else:
            yield f"{prefix}{name}", master


DEF_COMPONENTS = re.compile(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", re.M | re.S)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def read_def_components(path):
    """Instances of a DEF as (name, master)"""
    with open(path) as handle:
        text = handle.read()
    section = DEF_COMPONENTS.search(text)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = [(name.replace("\\", ""), master) for name, master in DEF_COMPONENT.findall(section.group(2))]
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS says {section.group(1)}, read {len(components)}")
    return components


LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
LEF_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
LEF_CLASS = re.compile(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", re.M)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
LEF_DIRECTION = re.compile(r"^\s*DIRECTION\s+(\w+)", re.M)


def read_lef_pins(paths):
    """Master name -> {pin: direction} over LEF files"""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in LEF_MACRO.findall(text):
            directions = pins.setdefault(name, {})
            for pin, pin_body in LEF_PIN.findall(body):
                direction = LEF_DIRECTION.search(pin_body)
                directions[pin] = direction.group(1).upper() if direction else "INOUT"
    return pins


def read_lef_macros(paths):
    """Master name -> (width, height, class) over LEF files"""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in LEF_MACRO.findall(text):
            size = LEF_SIZE.search(body)
            if not size:
                raise CheckError(f"{path}: MACRO {name} has no SIZE")
            kind = LEF_CLASS.search(body)
            macro_class = " ".join(part for part in kind.groups() if part) if kind else ""
            macros[name] = (float(size.group(1)), float(size.group(2)), macro_class)
    if not macros:
        raise CheckError(f"no MACRO in {' '.join(paths)}")
    return macros
