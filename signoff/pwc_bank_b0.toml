include = "signoff/pwc_bank.limits.toml"
design = "designs/pwc_bank.json"
patience = 2

[files]
synth = "build/pwc_bank/final/final.v"
def = "build/b0/pwc_bank/final/final.def"
gds = "build/b0/pwc_bank/final/final.gds"

# B0's hold uncertainty of 10 ps and transition limit of 100 ps stand in its
# constraints alone: the locked limits' clock entries bind first, and their
# slew limit cannot be set twice.
[[mode]]
name = "func"
sdc = ["constraints/pwc_bank_func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwc_bank_shift_b0.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan chains are stitched after global placement of A0, whose routed netlist the ECO starts from"

# Every spine port is registered at its pin, so the top's wire and its own
# register take 650 ps of the cycle and the bank keeps 350 ps.
[[timing.port]]
name = ["wr_*", "drain_epoch*", "next_open", "cand_*", "rel_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan ports: the top's 500 ps and up to 100 ps of wire from the south edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The ECO starts from A0's routed bank: the netlist may change only by sizes
# and buffers, and ports, pins, outline, clock tree and every placed cell
# stay.
[frozen]
start = "build/pwc_bank/final/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# At most 3% of the A0 cells added, resized or moved
[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
