#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_sim_netlist as netlist  # noqa: E402

# CONTROL OUTPUTS
# By clock, with the reset of that domain. The top's come from the interface
# specification, the partitions' from the plan's spine protocols.
LEVELS = {
    "pwc": {
        "domains": {
            "core_clk": ("core_rst_n", ["rx_ready", "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready",
                                        "flush_req_ready", "flush_ack_valid"]),
            "ring_clk": ("ring_rst_n", ["ring_in_ready", "ring_out_valid"]),
        },
        "idle": {"scan_en": 0, "rx_valid": 0, "m_axi_awready": 1, "m_axi_wready": 1, "m_axi_bvalid": 0,
                 "flush_req_valid": 0, "flush_ack_ready": 1, "ring_in_valid": 0, "ring_out_ready": 1},
    },
    "pwc_bank": {
        "domains": {
            "core_clk": ("core_rst_n", ["wr_credit", "cand_push", "cand_valid"]),
        },
        "idle": {"scan_en": 0, "wr_valid": 0, "cand_grant": 0, "rel_valid": 0, "drain_epoch": 0,
                 "next_open": 0},
    },
    "pwc_epoch": {
        "domains": {
            "core_clk": ("core_rst_n", ["flush_req_ready", "flush_ack_valid", "m_axi_bready", "inc_stall", "inc_hold",
                                        "init_busy", "newest_epoch", "drain_epoch", "next_open", "id_push",
                                        "rel_valid", "stat_flush", "stat_error"]),
        },
        "idle": {"scan_en": 0, "flush_req_valid": 0, "flush_ack_ready": 1, "m_axi_bvalid": 0, "inc_valid": 0,
                 "held_valid": 0, "issue_valid": 0, "error_clear_valid": 0},
    },
}

RESET_CYCLES = 16
# Two synchronizer stages, the partition's port register and the output
# register take the reset to a pin; checks start after this many cycles of it.
SETTLE_CYCLES = 10
# The count macros are zeroed for 128 cycles after a core reset.
RUN_CYCLES = 200


def write_bench(path, top, design, level):
    ports = top.ports
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = {reset["port"]: reset for reset in [design["reset"]] + design.get("more_resets", [])}
    domains = level["domains"]
    idle = level["idle"]
    lines = ["`timescale 1ns/1ps", "", "module reset_sim_tb;", ""]

    lines.append("  // PORTS")
    lines.append("  // Every input but the clocks starts unknown, and data inputs stay so.")
    connections = []
    for name, (direction, bits) in ports.items():
        width = f"[{len(bits) - 1}:0] " if bits != [name] else ""
        if direction == "input":
            start = "1'b0" if name in periods else "'x"
            lines.append(f"  logic {width}{name} = {start};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    lines.append("")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    lines.append("  // CLOCKS")
    for clock, period in periods.items():
        lines.append(f"  always #{period / 2:g} {clock} = ~{clock};")
    lines.append("")

    lines.append("  // CHECKS")
    lines.append("  int failures;")
    for clock, (reset, outputs) in domains.items():
        for output in outputs:
            if output not in ports or ports[output][0] != "output":
                sys.exit(f"FAIL {top.name} has no output {output}")
            lines.append(f"  int unknown_{output};")
            lines.append(f"  int first_{output} = -1;")
        lines.append(f"  int cycles_{clock};")
        lines.append(f"  bit checking_{clock};")
        lines.append("")
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append(f"    if (checking_{clock}) begin")
        lines.append(f"      cycles_{clock}++;")
        for output in outputs:
            lines.append(f"      if ($isunknown({output})) begin")
            lines.append(f"        if (unknown_{output} == 0)")
            lines.append(f"          first_{output} = cycles_{clock};")
            lines.append(f"        unknown_{output}++;")
            lines.append("      end")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    lines.append("  // SEQUENCE")
    lines.append("  // Asynchronous resets fall and rise away from the clock edges.")
    lines.append("  initial begin")
    lines.append("    fork")
    for number, (clock, (reset, _)) in enumerate(domains.items()):
        active = "1'b0" if resets[reset]["active"] == "low" else "1'b1"
        inactive = "1'b1" if resets[reset]["active"] == "low" else "1'b0"
        sync = resets[reset]["sync"]
        lines.append("      begin")
        if sync:
            lines.append(f"        @(negedge {clock});")
        else:
            lines.append(f"        #{3.3 * periods[clock]:g};")
        lines.append(f"        {reset} = {active};")
        if number == 0:
            for name, value in idle.items():
                if name not in ports or ports[name][0] != "input":
                    sys.exit(f"FAIL {top.name} has no input {name}")
                lines.append(f"        {name} = {value};")
        lines.append(f"        repeat ({SETTLE_CYCLES}) @(negedge {clock});")
        lines.append(f"        checking_{clock} = 1'b1;")
        lines.append(f"        repeat ({RESET_CYCLES - SETTLE_CYCLES}) @(negedge {clock});")
        if sync:
            lines.append(f"        {reset} = {inactive};")
        else:
            lines.append(f"        #{0.37 * periods[clock]:g} {reset} = {inactive};")
        lines.append("      end")
    lines.append("    join")
    slowest = max(domains, key=lambda clock: periods[clock])
    fastest = min(domains, key=lambda clock: periods[clock])
    lines.append(f"    repeat ({RUN_CYCLES}) @(negedge {fastest});")
    if slowest != fastest:
        lines.append(f"    repeat ({SETTLE_CYCLES}) @(negedge {slowest});")
    for clock, (_, outputs) in domains.items():
        for output in outputs:
            lines.append(f"    if (unknown_{output} != 0) begin")
            lines.append(f'      $display("RESET FAIL {output}: unknown in %0d of %0d cycles of {clock}, '
                         f'the first in checked cycle %0d", unknown_{output}, cycles_{clock}, '
                         f"first_{output});")
            lines.append("      failures++;")
            lines.append("    end")
            lines.append("    else")
            lines.append(f'      $display("RESET PASS {output}: known in every one of %0d cycles of {clock}", '
                         f"cycles_{clock});")
    lines.append("    if (failures != 0)")
    lines.append('      $error("RESET FAIL");')
    lines.append("    else")
    lines.append('      $display("RESET PASS");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the four-state reset testbench of a netlist.")
    parser.add_argument("--design", required=True, help="design JSON of the level")
    parser.add_argument("--netlist", required=True, help="netlist, or the RTL file of the level's top")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="macro model")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    level = LEVELS.get(design["top"])
    if level is None:
        sys.exit(f"FAIL no control outputs are listed for {design['top']}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        modules = netlist.read_netlists(arguments.partition + [arguments.netlist])
        kit_files = netlist.kit_model_files(arguments.kit_models)
    except netlist.NetlistError as error:
        sys.exit(f"FAIL {error}")
    top = modules.get(design["top"])
    if top is None:
        sys.exit(f"FAIL {arguments.netlist} holds no module {design['top']}")

    kit_cells = netlist.read_kit_pins(kit_files)
    used = set()
    for module in modules.values():
        used.update(cell for cell, _ in module.instances.values())
    variants, missing = netlist.variant_models(used, kit_cells)
    if missing:
        sys.exit(f"FAIL no kit model for {', '.join(missing)}")
    (out / "cell_variants.v").write_text(variants)
    write_bench(out / "reset_sim_tb.sv", top, design, level)
    files = kit_files + [str(out / "cell_variants.v")] + arguments.macro + arguments.partition \
        + [arguments.netlist, str(out / "reset_sim_tb.sv")]
    (out / "files.f").write_text("\n".join(str(Path(file).resolve()) for file in files) + "\n")
    for clock, (reset, outputs) in level["domains"].items():
        print(f"{clock}, reset by {reset}: {' '.join(outputs)}")


if __name__ == "__main__":
    main()
