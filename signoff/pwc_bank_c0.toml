include = "signoff/pwc_bank.limits.toml"
design = "designs/pwc_bank.json"
patience = 2

[files]
synth = "build/c0/pwc_bank/1_synth/synth.v"
def = "build/c0/pwc_bank/final/final.def"
gds = "build/c0/pwc_bank/final/final.gds"

# C0 takes B0's hold uncertainty of 10 ps and transition limit of 100 ps
# from synthesis on. They stand in its constraints alone: the locked limits'
# clock entries bind first, and their slew limit cannot be set twice.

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
stage = "layout"
reason = "scan chains are stitched after global placement"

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

# STEPPING C0
# The new layout gives no setup margin away and places fewer cells.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025

[[goal]]
figure = "placed_cells"
max = 38000

# Workload power by group, recorded for the comparison with B0
[[goal]]
figure = "c0_clock_power_mw"
value = "clock_power_mw"

[[goal]]
figure = "c0_sequential_power_mw"
value = "sequential_power_mw"

[[goal]]
figure = "c0_combinational_power_mw"
value = "combinational_power_mw"

[[goal]]
figure = "c0_register_file_power_mw"
value = "macro_power_mw"
