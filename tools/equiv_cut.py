import re
import sys

# NETLIST CELLS
INVERTER = "INVx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
AND = "AND2x2_ASAP7_75t_R"
OR = "OR2x2_ASAP7_75t_R"
AND_OR = "AO22x1_ASAP7_75t_R"

SIDES = ("golden", "revised")


def words(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def port_name(prefix, name, bit):
    return f"{prefix}_{words(name)}" if bit is None else f"{prefix}_{words(name)}_{bit}"


def net(name):
    """A name as it is written in Verilog."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def connection(text):
    """A pin's connection without the spaces around it, an escaped name at its
    end still closed by one."""
    text = text.strip()
    return text + " " if re.search(r"\\\S+$", text) else text


def plain(name):
    return name[1:] if name.startswith("\\") else name


# CUT LIST
# A line: the register, where it stands (both, golden or revised), and
# optionally the select register and its values.
class Entry:
    def __init__(self, line, path):
        fields = line.split()
        if len(fields) < 2 or len(fields) == 3:
            sys.exit(f"{path}: expected a register, a side and optionally a select and its values: {line}")
        self.register, self.side = fields[:2]
        if self.side not in ("both",) + SIDES:
            sys.exit(f"{path}: '{self.side}' is not both, golden or revised")
        self.select = fields[2] if len(fields) > 2 else None
        self.values = [int(value, 0) for value in fields[3:]]
        if self.select and self.side != "both":
            sys.exit(f"{path}: a register with a select has to be in both designs: {line}")


def read_list(path):
    entries = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            entry = Entry(line, path)
            entries[entry.register] = entry
    return entries


# REFERENCE
REFERENCE_CELL = re.compile(r"^  \\\$(\w*dff\w*|\w*dlatch\w*)\s+#\(.*?\n  \);\n", re.M | re.S)
SIGNAL = r"\\\S+|[A-Za-z_][\w.$]*"


class Reference:
    """A flat module of word cells with its registers by RTL name."""

    def __init__(self, path):
        self.text = open(path).read()
        self.widths = {}
        for match in re.finditer(r"^\s*(?:wire|reg|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(" + SIGNAL + r")\s*;",
                                 self.text, re.M):
            high, low, name = match.groups()
            self.widths[plain(name)] = None if high is None else (int(high), int(low))
        self.edits = {}
        self.declarations = []
        self.lines = []
        self.count = 0
        self.registers = {}
        for cell in REFERENCE_CELL.finditer(self.text):
            pins = dict(re.findall(r"^\s*\.(\w+)\((.*?)\),?\s*$", cell.group(0), re.M | re.S))
            q = pins.get("Q", "").strip()
            if not re.fullmatch(SIGNAL, q):
                sys.exit(f"a register cell whose Q is not one signal: .Q({q})")
            name = plain(q)
            # Cells take their register's name, as the map of the revised side
            # names them, so that the two pair by name and a difference names them.
            stem, bracket, rest = name.partition("[")
            cell_name = net(stem + "_reg" + bracket + rest)
            text = re.sub(r"^  \) \S+ \($", lambda match: f"  ) {cell_name} (", cell.group(0), count=1, flags=re.M)
            self.registers[name] = {"span": cell.span(), "cell": text, "d": connection(pins["D"])}
            self.edits[cell.span()] = text
    def bits(self, name):
        width = self.widths[name]
        return [None] if width is None else list(range(width[0], width[1] - 1, -1))

    def held(self):
        return {(name, bit) for name in self.registers for bit in self.bits(name)}

    def value(self, name, bit):
        return net(name) if bit is None else f"{net(name)}[{bit}]"

    def cut(self, name, prefix):
        register = self.registers[name]
        value = ", ".join(port_name(prefix, name, bit) for bit in self.bits(name))
        self.edits[register["span"]] = f"  assign {net(name)} = {{ {value} }};\n"

    def cut_when(self, name, prefix, select, values):
        register = self.registers[name]
        width = self.widths[select]
        select_width = 1 if width is None else width[0] - width[1] + 1
        bits = self.bits(name)
        stem = words(name)
        hits = []
        for value in values:
            hit = f"cut_{stem}_is_{value}"
            self.declarations.append(f"  wire {hit};")
            self.lines.append(self.word_cell("eq", {"A_SIGNED": 0, "A_WIDTH": select_width, "B_SIGNED": 0,
                                                     "B_WIDTH": select_width, "Y_WIDTH": 1},
                                             {"A": net(select), "B": f"{select_width}'d{value}", "Y": hit}))
            hits.append(hit)
        while len(hits) > 1:
            joined = f"cut_{stem}_hit_{len(hits)}"
            self.declarations.append(f"  wire {joined};")
            self.lines.append(self.word_cell("or", {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1,
                                                     "Y_WIDTH": 1}, {"A": hits[0], "B": hits[1], "Y": joined}))
            hits = [joined] + hits[2:]
        next_value = f"cut_{stem}_next"
        self.declarations.append(f"  wire [{len(bits) - 1}:0] {next_value};")
        free = "{ " + ", ".join(port_name(prefix, name, bit) for bit in bits) + " }"
        self.lines.append(self.word_cell("mux", {"WIDTH": len(bits)},
                                         {"A": register["d"], "B": free, "S": hits[0], "Y": next_value}))
        cell = re.sub(r"\.D\(.*?\)(,?\s*)$", lambda match: f".D({next_value}){match.group(1)}",
                      register["cell"], count=1, flags=re.M | re.S)
        self.edits[register["span"]] = cell

    def word_cell(self, kind, parameters, pins):
        self.count += 1
        listed = ",\n".join(f"    .{key}(32'd{value})" for key, value in parameters.items())
        connected = ",\n".join(f"    .{pin}({value})" for pin, value in pins.items())
        return f"  \\${kind}  #(\n{listed}\n  ) cut_cell_{self.count} (\n{connected}\n  );"

    def observe(self, name, bit, port):
        self.lines.append(f"  assign {port} = {self.value(name, bit)};")


# NETLIST
NETLIST_CELL = re.compile(r"^ *(\w+) +(\\\S+|[\w$]+) +\((.*?)\);\n", re.M | re.S)
REGISTER_NAME = re.compile(r"(.*?)(?:\[(\d+)\])?\$_[A-Z0-9_]+_$")


class Netlist:
    """A flat netlist of library cells with its flip-flops by RTL name and bit."""

    def __init__(self, path):
        self.text = open(path).read()
        self.registers = {}
        for cell in NETLIST_CELL.finditer(self.text):
            match = REGISTER_NAME.fullmatch(plain(cell.group(2)))
            if not match:
                continue
            pins = {pin: connection(value) for pin, value in re.findall(r"\.(\w+)\((.*?)\)", cell.group(3), re.S)}
            outputs = [pin for pin in ("Q", "QN") if pin in pins]
            if len(outputs) != 1 or "D" not in pins:
                sys.exit(f"{cell.group(2)} ({cell.group(1)}): expected a pin D and one of Q and QN")
            bit = None if match.group(2) is None else int(match.group(2))
            self.registers.setdefault(match.group(1), {})[bit] = {
                "span": cell.span(), "cell": cell.group(0), "pin": outputs[0], "q": pins[outputs[0]],
                "d": pins["D"]}
        self.edits = {}
        self.declarations = []
        self.lines = []
        self.count = 0

    def bits(self, name):
        return sorted(self.registers[name], key=lambda bit: -1 if bit is None else bit, reverse=True)

    def held(self):
        return {(name, bit) for name, bits in self.registers.items() for bit in bits}

    def gate(self, cell, pins):
        self.count += 1
        connected = ",\n    ".join(f".{pin}({value})" for pin, value in pins.items())
        self.lines.append(f" {cell} cut_gate_{self.count} ({connected});")

    def wire(self, stem):
        self.count += 1
        name = f"cut_net_{self.count}_{stem}"
        self.declarations.append(f"  wire {name};")
        return name

    def stored(self, flop, stem):
        """The net that holds the flop's value, through an inverter from QN."""
        if flop["pin"] == "Q":
            return flop["q"]
        value = self.wire(stem)
        self.gate(INVERTER, {"A": flop["q"], "Y": value})
        return value

    def cut(self, name, prefix):
        for bit, flop in self.registers[name].items():
            cell = INVERTER if flop["pin"] == "QN" else BUFFER
            self.count += 1
            self.edits[flop["span"]] = (f" {cell} cut_gate_{self.count} (.A({port_name(prefix, name, bit)}),\n"
                                        f"    .Y({flop['q']}));\n")

    def cut_when(self, name, prefix, select, values):
        stem = words(name)
        select_bits = self.registers[select]
        if None in select_bits:
            select_bits = {0: select_bits[None]}
        stored = {bit: self.stored(flop, f"{words(select)}_{bit}") for bit, flop in select_bits.items()}
        complement = {}
        for bit, value in stored.items():
            complement[bit] = self.wire(f"{words(select)}_{bit}_n")
            self.gate(INVERTER, {"A": value, "Y": complement[bit]})
        hits = []
        for value in values:
            if value >> len(stored):
                sys.exit(f"{select} has {len(stored)} bits, fewer than the value {value} needs")
            literals = [stored[bit] if value >> bit & 1 else complement[bit] for bit in sorted(stored)]
            while len(literals) > 1:
                joined = self.wire(f"{stem}_is_{value}")
                self.gate(AND, {"A": literals[0], "B": literals[1], "Y": joined})
                literals = [joined] + literals[2:]
            hits.append(literals[0])
        while len(hits) > 1:
            joined = self.wire(f"{stem}_hit")
            self.gate(OR, {"A": hits[0], "B": hits[1], "Y": joined})
            hits = [joined] + hits[2:]
        hit = hits[0]
        miss = self.wire(f"{stem}_miss")
        self.gate(INVERTER, {"A": hit, "Y": miss})
        for bit, flop in self.registers[name].items():
            next_value = self.wire(f"{stem}_{bit}_next")
            self.gate(AND_OR, {"A1": hit, "A2": port_name(prefix, name, bit), "B1": miss, "B2": flop["d"],
                               "Y": next_value})
            cell = re.sub(r"\.D\(.*?\)", lambda match: f".D({next_value})", flop["cell"], count=1, flags=re.S)
            self.edits[flop["span"]] = cell

    def observe(self, name, bit, port):
        flop = self.registers[name][bit]
        if flop["pin"] == "Q":
            self.lines.append(f" assign {port} = {flop['q']};")
        else:
            self.gate(INVERTER, {"A": flop["q"], "Y": port})


# PORTS AND TEXT
def write(design, inputs, outputs, path):
    text = design.text
    for (start, end), replacement in sorted(design.edits.items(), reverse=True):
        text = text[:start] + replacement + text[end:]
    header = re.search(r"^module\s+\S+\s*\(", text, re.M)
    if not header:
        sys.exit("no module header")
    head_end = text.index(";", header.end()) + 1
    listed = "".join(f"{port}, " for port in inputs + outputs)
    declared = "".join(f"  input {port};\n" for port in inputs) + "".join(f"  output {port};\n" for port in outputs) \
        + "".join(line + "\n" for line in design.declarations)
    text = text[:header.end()] + listed + text[header.end():head_end] + "\n" + declared + text[head_end:]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(design.lines) + "\n" + text[end:]
    open(path, "w").write(text)


def main():
    # reference or netlist, the cut list, and each design's input and output
    kind, list_path, golden_in, golden_out, revised_in, revised_out = sys.argv[1:]
    entries = read_list(list_path)
    reader = Reference if kind == "reference" else Netlist
    designs = {"golden": reader(golden_in), "revised": reader(revised_in)}
    paths = {"golden": golden_out, "revised": revised_out}

    # Every listed register has to be where the list says, so that a renamed
    # one cannot slip out of the check unseen.
    failed = False
    for name, entry in entries.items():
        wanted = list(SIDES) if entry.side == "both" else [entry.side]
        seen = [side for side in SIDES if name in designs[side].registers]
        if seen != wanted:
            print(f"{name}: listed for {entry.side}, found in {' and '.join(seen) or 'neither design'}")
            failed = True
        elif entry.side == "both" and designs["golden"].bits(name) != designs["revised"].bits(name):
            print(f"{name}: the designs hold other bits")
            failed = True
        if entry.select and not all(entry.select in design.registers for design in designs.values()):
            print(f"{name}: the select {entry.select} is not a register of both designs")
            failed = True
    if failed:
        sys.exit(1)

    # CUT
    # A cut register's value comes from inputs that both designs get, so that
    # what it feeds is still compared; with a select, only while the select
    # holds one of the values.
    inputs = set()
    for name, entry in entries.items():
        for side in SIDES:
            design = designs[side]
            if name not in design.registers:
                continue
            if entry.select:
                design.cut_when(name, "cut", entry.select, entry.values)
            else:
                design.cut(name, "cut")
            inputs.update(port_name("cut", name, bit) for bit in design.bits(name))
        count = len(designs["revised" if entry.side == "revised" else "golden"].bits(name))
        where = f"while {entry.select} is {' or '.join(map(str, entry.values))}" if entry.select else "in full"
        print(f"cut {name}, {count} bit{'s' if count > 1 else ''} in {entry.side}, {where}")

    # OBSERVE
    # The checker leaves out a register that no compared point reads, so every
    # register that both designs hold drives an output.
    cut = {name for name, entry in entries.items() if not entry.select}
    common = {(name, bit) for name, bit in designs["golden"].held() & designs["revised"].held() if name not in cut}
    outputs = {}
    for name, bit in common:
        port = port_name("observe", name, bit)
        if port in outputs:
            sys.exit(f"{name} and {outputs[port][0]} give the same port {port}")
        outputs[port] = (name, bit)
    for side in SIDES:
        for port, (name, bit) in sorted(outputs.items()):
            designs[side].observe(name, bit, port)
        alone = designs[side].held() - common - {(name, bit) for name, bit in designs[side].held() if name in cut}
        for name, bit in sorted(alone, key=str)[:20]:
            print(f"{side} alone holds {name}{'' if bit is None else f'[{bit}]'}")
    print(f"observe {len(outputs)} register bits that both designs hold")

    for side in SIDES:
        write(designs[side], sorted(inputs), sorted(outputs), paths[side])


if __name__ == "__main__":
    main()
