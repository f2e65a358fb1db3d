import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_sim_netlist as netlist  # noqa: E402

source, out, output, kit_models = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], sys.argv[4]
text = source.read_text()
modules = netlist.read_netlists([source])
module = next(iter(modules.values()))
library = netlist.Library(netlist.read_kit_pins(netlist.kit_model_files(kit_models)), modules)
wiring = netlist.Connectivity(module, library)

# The register behind the output, through buffers and inverters
net = output
register = None
for _ in range(64):
    instance, pin = wiring.drivers[net][0]
    if instance == "assign":
        net = pin
        continue
    cell = wiring.cell(instance)
    if netlist.SCAN_FLOP.match(cell):
        register = instance
        break
    if not (netlist.BUFFER.match(cell) or netlist.INVERTER.match(cell)):
        sys.exit(f"{output} is driven by {cell} {instance}, not by a register")
    net = wiring.pins[instance]["A"]
if register is None:
    sys.exit(f"no register found behind {output}")

# The register holds its own value instead of taking its reset, so it stays
# unknown from power-up.
held = wiring.pins[register]["QN"]
statement = re.search(rf"\b{re.escape(wiring.cell(register))}\s+{re.escape(register)}\s*\((.*?)\);", text, re.DOTALL)
body = re.sub(r"\.D\s*\([^)]*\)", ".D(reset_fault_hold)", statement.group(1))
text = text[:statement.start(1)] + body + text[statement.end(1):]
end = text.rindex("endmodule")
text = text[:end] + (f" wire reset_fault_hold;\n INVx1_ASAP7_75t_R reset_fault_inverter (.A({held} ),\n"
                     "    .Y(reset_fault_hold));\n") + text[end:]
(out / "reset_hold.v").write_text(text)
print(f"{register} behind {output} holds its value in reset_hold.v")
