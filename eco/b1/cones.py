"""Functional ECO of a flat netlist: writes a Tcl script that copies the
fan-in cones of the changed registers from the new synthesized netlist into
the routed database.

The changed registers are those of the new netlist that the old one lacks,
and those whose names start with one of the given prefixes. A cone ends at
register and clock-gate outputs, macro outputs and input ports, which keep
their names from one synthesis to the next. Synthesis restructures logic far
from the change, so cones are not compared gate by gate: the equivalence
checks prove that every other register and output is unchanged.

usage: cones.py OLD_SYNTH.v NEW_SYNTH.v OUT.tcl REPORT.txt PREFIX...
"""
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_cell(master):
    return master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))


def is_state(master):
    return is_cell(master) and master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC"))


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            name = plain(name)
            pins = {}
            for pin, net in PIN.findall(body + " "):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = plain(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if is_cell(master) and pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # A net without a cell or port driving it is a macro's output.
        for name, (master, pins) in self.cells.items():
            if not is_cell(master):
                for pin, net in pins.items():
                    if net not in self.driver and net not in self.inputs:
                        self.driver[net] = (name, pin)
        self.signatures = {}

    def boundary(self, net):
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            raise KeyError(f"net {net} has no driver")
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if not is_cell(master) or is_state(master):
            return ("cell", name, pin)
        return None

    def cone(self, net, cells):
        stack = [net]
        while stack:
            current = stack.pop()
            if self.boundary(current) is not None:
                continue
            name, _ = self.driver[current]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.cells[name]
            stack.extend(n for p, n in pins.items() if p not in OUTPUT_PINS)


def tcl(name):
    return "{" + name + "}"


def main():
    old_path, new_path, script_path, report_path = sys.argv[1:5]
    old = Netlist(old_path)
    new = Netlist(new_path)

    prefixes = sys.argv[5:]
    new_registers = sorted(name for name, (master, _) in new.cells.items()
                           if is_state(master) and name not in old.cells)
    changed = [(name, "D") for name in new_registers]
    for prefix in prefixes:
        matches = sorted(name for name, (master, _) in new.cells.items()
                         if name.startswith(prefix) and master.startswith("DFF") and name in old.cells)
        if not matches:
            raise SystemExit(f"no register of both netlists starts with {prefix}")
        changed.extend((name, "D") for name in matches)
    new_points = {(name, pin): new.cells[name][1][pin] for name, pin in changed}

    cells = set()
    for point in changed:
        new.cone(new_points[point], cells)

    # Nets inside the copied cones, and the boundary nets that they read
    inner = set()
    for name in cells:
        for pin, net in new.cells[name][1].items():
            if pin in OUTPUT_PINS:
                inner.add(net)
    for name in new_registers:
        inner.add(new.cells[name][1]["QN"])

    def connection(net):
        if net in inner:
            return tcl("b1_" + net)
        return tcl(" ".join(new.boundary(net)))

    with open(script_path, "w") as script:
        script.write("# Written by eco/b1/cones.py from the old and new synthesized netlists\n")
        script.write(f"set eco_new_registers {{{' '.join(tcl(n) for n in new_registers)}}}\n")
        script.write("set eco_changed {\n")
        for name, pin in changed:
            script.write(f"  {tcl(name)} {pin} {connection(new_points[(name, pin)])}\n")
        script.write("}\n")
        script.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = new.cells[name]
            connections = [f"{pin} {connection(net)}" for pin, net in sorted(pins.items())]
            script.write(f"  {tcl('b1_' + name)} {master} {{{' '.join(connections)}}}\n")
        script.write("}\n")
        script.write("set eco_register_masters {\n")
        for name in new_registers:
            master, pins = new.cells[name]
            connections = [f"{pin} {connection(net)}" for pin, net in sorted(pins.items()) if pin != "CLK"]
            script.write(f"  {tcl(name)} {master} {{{' '.join(connections)}}}\n")
        script.write("}\n")

    with open(report_path, "w") as report:
        report.write(f"new registers: {len(new_registers)}\n")
        report.write(f"changed endpoints: {len(changed)}\n")
        report.write(f"cells copied from the new netlist: {len(cells)}\n")
        for name, pin in changed:
            report.write(f"changed {name}/{pin}\n")


main()
