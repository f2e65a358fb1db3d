import re
import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
flops = list(re.finditer(r"\bSDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.DOTALL))
gates = list(re.finditer(r"\bICG\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.DOTALL))
if len(flops) < 3 or not gates:
    sys.exit(f"{source} holds {len(flops)} scan flops and {len(gates)} clock gates, too few to spoil")


def spoil(cell, pin):
    body = re.sub(rf"\.{pin}\s*\([^)]*\)", f".{pin}(1'b0)", cell.group(2))
    return text[:cell.start(2)] + body + text[cell.end(2):]


# Chain cut in the middle: a scan input tied low
cut = flops[len(flops) // 2]
(out / "scan_cut.v").write_text(spoil(cut, "SI"))

# A flop whose scan enable is tied low loads its functional input in shift
enable = flops[len(flops) // 3]
(out / "scan_enable.v").write_text(spoil(enable, "SE"))

# A clock gate that shift mode does not open
gate = gates[len(gates) // 2]
(out / "scan_gate.v").write_text(spoil(gate, "SE"))

print(f"scan input of {cut.group(1)} tied low in scan_cut.v")
print(f"scan enable of {enable.group(1)} tied low in scan_enable.v")
print(f"test enable of the clock gate {gate.group(1)} tied low in scan_gate.v")
