include = "signoff/pwc_epoch.limits.toml"
# B2's RTL and bench are the patched copies that make b2-sources writes.
design = "build/b2/src/pwc_epoch.json"
patience = 2

[files]
synth = "build/b2/pwc_epoch/1_synth/synth.v"
def = "build/b2/pwc_epoch/final/final.def"
gds = "build/b2/pwc_epoch/final/final.gds"

# B2 takes B0's hold uncertainty of 10 ps and transition limit of 100 ps
# from synthesis on. They stand in its constraints alone: the locked limits'
# clock entries bind first, and their slew limit cannot be set twice.

[[mode]]
name = "func"
sdc = ["constraints/pwc_epoch_func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwc_epoch_shift_b0.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The banks' tag memories stand in the top's bench, which tests this partition where it stands.
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Flush and B ports reach the top's pins through its port buffers, and the
# inputs through its hold buffers too: the top's budget plus that path at SS,
# and inputs that change no earlier than the port buffer's 15 ps at FF.
[[timing.port]]
name = ["flush_*"]
modes = ["func"]
input_ns = [0.015, 0.550]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["m_axi_b*"]
modes = ["func"]
input_ns = [0.015, 0.630]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every spine port is registered at its pin, so the top's wire and its own
# register take 650 ps of the cycle and the partition keeps 350 ps.
[[timing.port]]
name = ["inc_*", "held_*", "issue_*", "error_clear_*", "core_rst_n", "newest_epoch*", "drain_epoch*", "next_open", "init_busy", "id_*", "rel_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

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

# An AXI slave answers OKAY, EXOKAY, SLVERR or DECERR; only the high bit
# (SLVERR or DECERR) marks a failed write, and the PWC issues no exclusive
# access, so the low bit is left unread.
[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]"]
reason = "only bresp[1] tells a failed write; no exclusive access is issued"

# Revision B2's partition is laid out again from its RTL with C0's settings,
# and B1's routed top meets it at B0's pins, pin order and outline.
[frozen]
start = "build/b0/pwc_epoch/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B2's pending table gains a spare entry, so the partition is laid out again; the top's routes meet it at B0's pins"
