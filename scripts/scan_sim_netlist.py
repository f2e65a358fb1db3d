import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`\w+[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

SKIPPED = {"space", "line_comment", "block_comment", "attribute", "directive"}

# ASAP7 cell classes, whatever the threshold voltage
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\d\w*)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDC\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # port name -> (direction, [bit names, msb first])
        self.ranges = {}        # vector name -> (msb, lsb)
        self.instances = {}     # instance name -> (cell, {pin: [net bits, msb first]})
        self.assigns = []       # (target bit, source bit)

    def port_bits(self, direction):
        bits = []
        for port, (port_direction, port_bits) in self.ports.items():
            if port_direction == direction:
                bits.extend(port_bits)
        return bits


def tokens(text):
    result = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: unexpected text {text[position:match.start()][:20]!r}")
        position = match.end()
        if match.lastgroup not in SKIPPED:
            result.append(match.group())
    if position != len(text):
        raise NetlistError(f"unexpected text at the end: {text[position:position + 20]!r}")
    return result


def expand(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(number):
    width, _, value = number.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits.extend(list(digit * 4) if digit in "xz" else list(f"{int(digit, 16):04b}"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits.extend(list(digit * 3) if digit in "xz" else list(f"{int(digit, 8):03b}"))
    else:
        bits = list(f"{int(digits):b}")
    size = int(width) if width else 32
    fill = bits[0] if bits[0] in "xz" else "0"
    bits = [fill] * max(0, size - len(bits)) + bits[-size:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text):
        self.tokens = tokens(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r} but found {token!r} near token {self.position}")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek(1) == "{" and re.fullmatch(r"\d+", self.peek() or ""):
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        token = self.take()
        if "'" in token or re.fullmatch(r"\d+", token):
            return constant_bits(token if "'" in token else f"32'd{token}")
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                return expand(token, first, second)
            self.take("]")
            return [f"{token}[{first}]"]
        if token in module.ranges:
            return expand(token, *module.ranges[token])
        return [token]

    def declaration(self, module, keyword):
        bounds = None
        while True:
            token = self.peek()
            if token == "[":
                bounds = self.range()
            elif token in ("wire", "reg", "logic", "signed"):
                self.take()
            else:
                break
        names = [self.take()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.take())
        self.take(";")
        for name in names:
            if bounds is not None:
                module.ranges[name] = bounds
            bits = expand(name, *bounds) if bounds is not None else [name]
            if keyword in ("input", "output", "inout"):
                module.ports[name] = (keyword, bits)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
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
        module.instances[name] = (cell, pins)

    def modules(self):
        result = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            self.skip_to(";")
            while True:
                token = self.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire", "reg", "logic"):
                    self.declaration(module, token)
                elif token == "assign":
                    targets = self.expression(module)
                    self.take("=")
                    sources = self.expression(module)
                    self.take(";")
                    if len(sources) < len(targets):
                        sources = ["1'b0"] * (len(targets) - len(sources)) + sources
                    module.assigns.extend(zip(targets, sources[-len(targets):]))
                else:
                    self.instance(module, token)
            result[module.name] = module
        return result


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"no netlist at {path}")
        try:
            modules.update(Parser(Path(path).read_text()).modules())
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None
    return modules


# PIN DIRECTIONS
# Kit cells from their models, partitions from their netlists. A macro's pins
# have no direction here, so no chain or clock is traced through it.
class Library:
    def __init__(self, kit_cells, modules):
        self.kit_cells = {name: dict(pins) for name, pins in kit_cells.items()}
        self.modules = modules

    def cell_pins(self, cell, pins):
        result = []
        base = KIT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if base in self.kit_cells:
            for pin, bits in pins.items():
                result.append((pin, bits[0] if bits else None, self.kit_cells[base].get(pin)))
            return result
        module = self.modules.get(cell)
        for pin, bits in pins.items():
            if module is not None and pin in module.ports:
                direction, port_bits = module.ports[pin]
                for port_bit, bit in zip(port_bits, bits):
                    result.append((port_bit, bit, direction))
            elif len(bits) == 1:
                result.append((pin, bits[0], None))
            else:
                for offset, bit in enumerate(bits):
                    result.append((f"{pin}[{len(bits) - 1 - offset}]", bit, None))
        return result


# DRIVERS AND LOADS OF EVERY NET BIT
class Connectivity:
    def __init__(self, module, library):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        for name, (cell, pins) in module.instances.items():
            connected = library.cell_pins(cell, pins)
            self.pins[name] = {pin: bit for pin, bit, _ in connected}
            for pin, bit, direction in connected:
                if bit is None:
                    continue
                if direction == "output":
                    self.drivers.setdefault(bit, []).append((name, pin))
                elif direction == "input":
                    self.loads.setdefault(bit, []).append((name, pin))
        for target, source in module.assigns:
            self.drivers.setdefault(target, []).append(("assign", source))
            self.loads.setdefault(source, []).append(("assign", target))
        for bit in module.port_bits("input"):
            self.drivers.setdefault(bit, []).append(("port", bit))
        for bit in module.port_bits("output"):
            self.loads.setdefault(bit, []).append(("port", bit))

    def cell(self, instance):
        return self.module.instances[instance][0]


# KIT CELL MODELS
KIT_HEADER = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
KIT_DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)


def read_kit_pins(paths):
    cells = {}
    for path in paths:
        for match in KIT_HEADER.finditer(Path(path).read_text()):
            name, port_list, body = match.groups()
            order = [port.strip() for port in port_list.split(",") if port.strip()]
            directions = {}
            for declaration in KIT_DIRECTION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            cells[name] = [(port, directions.get(port, "input")) for port in order]
    return cells


# The kit has models of its RVT cells alone, so each LVT and SLVT cell that a
# netlist uses becomes a module that holds the RVT model of the same function.
def variant_models(used, kit_cells):
    lines = []
    missing = []
    for cell in sorted(used):
        if not KIT_SUFFIX.search(cell) or cell in kit_cells:
            continue
        base = KIT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if base not in kit_cells:
            missing.append(cell)
            continue
        pins = kit_cells[base]
        lines.append(f"module {cell} ({', '.join(pin for pin, _ in pins)});")
        for pin, direction in pins:
            lines.append(f"  {direction} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin, _ in pins)
        lines.append(f"  {base} model ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines), missing


def kit_model_files(directory):
    files = sorted(str(path) for path in Path(directory).glob("asap7sc7p5t_*.v"))
    if not files:
        raise NetlistError(f"no kit cell models in {directory}")
    return files
