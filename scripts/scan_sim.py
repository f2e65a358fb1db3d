#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_sim_netlist as netlist  # noqa: E402

SHIFT_PERIOD_NS = 10
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []          # hierarchical names, scan input first
        self.inverters = 0
        self.clocks = set()
        self.gates = set()
        self.segments = []       # (where, flop count)
        self.end = None
        self.errors = []

    @property
    def inverted(self):
        return (len(self.flops) + self.inverters) % 2


class Tracer:
    def __init__(self, modules, library, scan_in, scan_out, scan_enable):
        self.modules = modules
        self.library = library
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.connectivity = {}
        self.partition_chains = {}
        self.clock_cache = {}

    def connect(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = netlist.Connectivity(self.modules[name], self.library)
        return self.connectivity[name]

    def is_partition(self, cell):
        module = self.modules.get(cell)
        return module is not None and self.scan_in in module.ports and self.scan_out in module.ports

    # Next chain element behind a net, through buffers and inverters
    def next_element(self, module, bit):
        wiring = self.connect(module)
        frontier = [(bit, 0)]
        seen = {bit}
        found = []
        while frontier:
            net, inverters = frontier.pop()
            for instance, pin in wiring.loads.get(net, []):
                step = None
                if instance == "assign":
                    step = (pin, inverters)
                elif instance == "port":
                    if pin.startswith(self.scan_out + "["):
                        found.append(("port", pin, None, inverters))
                else:
                    cell = wiring.cell(instance)
                    if netlist.BUFFER.match(cell) and pin == "A":
                        step = (wiring.pins[instance].get("Y"), inverters)
                    elif netlist.INVERTER.match(cell) and pin == "A":
                        step = (wiring.pins[instance].get("Y"), inverters + 1)
                    elif netlist.SCAN_FLOP.match(cell) and pin == "SI":
                        found.append(("flop", instance, None, inverters))
                    elif self.is_partition(cell) and pin.startswith(self.scan_in + "["):
                        found.append(("partition", instance, pin, inverters))
                if step is not None and step[0] is not None and step[0] not in seen:
                    seen.add(step[0])
                    frontier.append(step)
        return found

    # Port and clock gates behind a clock pin
    def clock_of(self, module, bit):
        key = (module, bit)
        if key in self.clock_cache:
            return self.clock_cache[key]
        wiring = self.connect(module)
        gates = []
        inverted = 0
        net = bit
        result = (f"{bit} (no port within 256 cells)", gates, inverted)
        for _ in range(256):
            drivers = wiring.drivers.get(net, [])
            if len(drivers) != 1:
                result = (f"{net} ({len(drivers)} drivers)", gates, inverted)
                break
            instance, pin = drivers[0]
            if instance == "port":
                result = (pin, gates, inverted)
                break
            if instance == "assign":
                net = pin
                continue
            cell = wiring.cell(instance)
            if netlist.BUFFER.match(cell) and pin == "Y":
                net = wiring.pins[instance].get("A")
            elif netlist.INVERTER.match(cell) and pin == "Y":
                net = wiring.pins[instance].get("A")
                inverted ^= 1
            elif netlist.CLOCK_GATE.match(cell) and pin == "GCLK":
                gates.append(instance)
                net = wiring.pins[instance].get("CLK")
            else:
                result = (f"{net} (driven by {cell} {instance})", gates, inverted)
                break
        self.clock_cache[key] = result
        return result

    def enable_ok(self, module, bit):
        source, _, inverted = self.clock_of(module, bit)
        return source == self.scan_enable and not inverted

    # PARTITION CHAINS
    def partition_chain(self, cell, pin):
        key = (cell, pin)
        if key not in self.partition_chains:
            index = int(PORT_BIT.match(pin).group(2))
            self.partition_chains[key] = self.trace(cell, pin, index)
        return self.partition_chains[key]

    def trace(self, module, start, index):
        wiring = self.connect(module)
        chain = Chain(index)
        visited = set()
        bit = start
        place = start
        for _ in range(len(self.modules[module].instances) + 2):
            found = self.next_element(module, bit)
            if not found:
                chain.errors.append(f"broken after {place}: {bit} reaches no scan input")
                return chain
            if len(found) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found[:4])
                chain.errors.append(f"{bit} after {place} reaches several scan inputs: {names}")
                return chain
            kind, name, pin, inverters = found[0]
            chain.inverters += inverters
            if kind == "port":
                chain.end = name
                return chain
            if name in visited:
                chain.errors.append(f"loop at {name}")
                return chain
            visited.add(name)
            if kind == "flop":
                chain.flops.append(name)
                source, gates, inverted = self.clock_of(module, wiring.pins[name].get("CLK"))
                chain.clocks.add(source if not inverted else f"{source} (inverted)")
                for gate in gates:
                    if gate in chain.gates:
                        continue
                    chain.gates.add(gate)
                    if not self.enable_ok(module, wiring.pins[gate].get("SE")):
                        chain.errors.append(f"clock gate {gate} has SE not driven by {self.scan_enable}")
                if chain.segments and chain.segments[-1][0] == module:
                    chain.segments[-1] = (module, chain.segments[-1][1] + 1)
                else:
                    chain.segments.append((module, 1))
                bit = wiring.pins[name].get("QN")
                place = name
            else:
                inner = self.partition_chain(wiring.cell(name), pin)
                if inner.errors:
                    chain.errors.extend(f"{name}: {error}" for error in inner.errors)
                    return chain
                chain.flops.extend(f"{name}.{flop}" for flop in inner.flops)
                chain.inverters += inner.inverters
                chain.gates.update(f"{name}.{gate}" for gate in inner.gates)
                chain.segments.append((f"{name} chain {inner.index}", len(inner.flops)))
                for clock in inner.clocks:
                    port = clock.split(" ")[0]
                    source, _, inverted = self.clock_of(module, wiring.pins[name].get(port))
                    chain.clocks.add(source if not inverted else f"{source} (inverted)")
                bit = wiring.pins[name].get(inner.end)
                place = f"{name}.{inner.end}"
            if bit is None:
                chain.errors.append(f"{place} is not connected")
                return chain
        chain.errors.append("no end found")
        return chain


def check(chain, scan_out, clocks):
    errors = list(chain.errors)
    if not errors:
        if chain.end != f"{scan_out}[{chain.index}]":
            errors.append(f"ends at {chain.end}, not at {scan_out}[{chain.index}]")
        if not chain.flops:
            errors.append("holds no flop")
        if len(chain.clocks) != 1:
            errors.append(f"has {len(chain.clocks)} clocks: {', '.join(sorted(chain.clocks))}")
        elif next(iter(chain.clocks)) not in clocks:
            errors.append(f"is clocked from {next(iter(chain.clocks))}, not from a clock port")
    return errors


# TESTBENCH
def write_bench(path, top, chains, design):
    ports = top.ports
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    lines = ["`timescale 1ns/1ps", "", "module scan_sim_tb;", ""]

    lines.append("  // PORTS")
    connections = []
    for name, (direction, bits) in ports.items():
        width = f"[{len(bits) - 1}:0] " if bits != [name] else ""
        if direction == "input":
            initial = "1'b0" if not width else "'0"
            lines.append(f"  logic {width}{name} = {initial};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    lines.append("")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    lines.append("  // CLOCKS")
    for clock in clocks:
        lines.append(f"  always #{SHIFT_PERIOD_NS / 2:g} {clock} = ~{clock};")
    lines.append("")

    lines.append("  // CHAINS")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    inverted = ", ".join(f"1'b{chain.inverted}" for chain in chains)
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};")
    lines.append("  int errors [CHAINS];")
    lines.append("  int checked [CHAINS];")
    lines.append("  int first_error [CHAINS];")
    lines.append("")
    lines.append("  // A hash of chain and position, so that no shift of the pattern matches itself.")
    lines.append("  function automatic logic pattern(int chain, int position);")
    lines.append("    logic [31:0] value;")
    lines.append("    value = position * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca77;")
    lines.append("    value = value ^ (value >> 15);")
    lines.append("    value = value * 32'h2c1b3c6d;")
    lines.append("    value = value ^ (value >> 12);")
    lines.append("    return value[7];")
    lines.append("  endfunction")
    lines.append("")

    by_clock = {}
    for chain in chains:
        by_clock.setdefault(next(iter(chain.clocks)), []).append(chain)
    extra = design["extra"]
    for clock, members in by_clock.items():
        cycles = max(len(chain.flops) for chain in members) + extra + 1
        lines.append(f"  task automatic shift_{clock}();")
        lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
        lines.append(f"      @(negedge {clock});")
        for chain in members:
            index = chain.index
            lines.append(f"      if (cycle >= LENGTH[{index}]) begin")
            lines.append(f"        checked[{index}]++;")
            lines.append(f"        if (scan_out[{index}] !== (pattern({index}, cycle - LENGTH[{index}]) ^ INVERTED[{index}])) begin")
            lines.append(f"          if (errors[{index}] == 0)")
            lines.append(f"            first_error[{index}] = cycle;")
            lines.append(f"          errors[{index}]++;")
            lines.append("        end")
            lines.append("      end")
            lines.append(f"      scan_in[{index}] = pattern({index}, cycle);")
        lines.append("    end")
        lines.append("  endtask")
        lines.append("")

    lines.append("  // SEQUENCE")
    lines.append("  initial begin")
    for reset in resets:
        level = "1'b0" if reset["active"] == "low" else "1'b1"
        lines.append(f"    {reset['port']} = {level};")
    lines.append(f"    repeat (8) @(negedge {clocks[0]});")
    for reset in resets:
        level = "1'b1" if reset["active"] == "low" else "1'b0"
        lines.append(f"    {reset['port']} = {level};")
    lines.append(f"    repeat (2) @(negedge {clocks[0]});")
    lines.append("    scan_en = 1'b1;")
    lines.append("    fork")
    for clock in by_clock:
        lines.append(f"      shift_{clock}();")
    lines.append("    join")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      if (errors[chain] != 0 || checked[chain] < " + str(extra) + ")")
    lines.append('        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, the first at shift cycle %0d", '
                 "chain, errors[chain], checked[chain], first_error[chain]);")
    lines.append("      else")
    lines.append('        $display("SCAN PASS chain %0d: %0d flops, %0d bits out as shifted in", '
                 "chain, LENGTH[chain], checked[chain]);")
    lines.append("    end")
    lines.append("    if (errors.sum() != 0)")
    lines.append('      $error("SCAN FAIL");')
    lines.append("    else")
    lines.append('      $display("SCAN PASS");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write their shift testbench.")
    parser.add_argument("--design", required=True, help="design JSON of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="macro model")
    parser.add_argument("--extra", type=int, default=64, help="shift cycles beyond the longest chain")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    design["extra"] = arguments.extra
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        modules = netlist.read_netlists(arguments.partition + [arguments.netlist])
        kit_files = netlist.kit_model_files(arguments.kit_models)
    except netlist.NetlistError as error:
        sys.exit(f"FAIL {error}")
    top = modules.get(design["top"])
    if top is None or "scan_in" not in top.ports or "scan_out" not in top.ports:
        sys.exit(f"FAIL {arguments.netlist} holds no module {design['top']} with scan ports")
    kit_cells = netlist.read_kit_pins(kit_files)
    library = netlist.Library(kit_cells, modules)
    tracer = Tracer(modules, library, "scan_in", "scan_out", "scan_en")
    clocks = [clock["port"] for clock in design["clocks"]]

    chains = []
    failures = 0
    report = []
    for bit in sorted(top.ports["scan_in"][1], key=lambda name: int(PORT_BIT.match(name).group(2))):
        index = int(PORT_BIT.match(bit).group(2))
        chain = tracer.trace(top.name, bit, index)
        chains.append(chain)
        errors = check(chain, "scan_out", clocks)
        if errors:
            failures += 1
            for error in errors:
                report.append(f"FAIL chain {index}: {error}")
            continue
        clock = next(iter(chain.clocks))
        path = " -> ".join(f"{where} ({count})" for where, count in chain.segments)
        report.append(f"chain {index}: {len(chain.flops)} flops on {clock}, {len(chain.gates)} clock gates, "
                      f"{chain.inverters} inverters, output {'inverted' if chain.inverted else 'true'}: {path}")
    (out / "chains.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        sys.exit(f"FAIL {failures} of {len(chains)} chains could not be traced")

    used = set()
    for module in modules.values():
        used.update(cell for cell, _ in module.instances.values())
    variants, missing = netlist.variant_models(used, kit_cells)
    if missing:
        sys.exit(f"FAIL no kit model for {', '.join(missing)}")
    (out / "cell_variants.v").write_text(variants)
    write_bench(out / "scan_sim_tb.sv", top, chains, design)
    files = kit_files + [str(out / "cell_variants.v")] + arguments.macro + arguments.partition \
        + [arguments.netlist, str(out / "scan_sim_tb.sv")]
    (out / "files.f").write_text("\n".join(str(Path(file).resolve()) for file in files) + "\n")


if __name__ == "__main__":
    main()
