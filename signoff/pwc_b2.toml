include = "signoff/pwc.limits.toml"
# B2's RTL and bench are the patched copies that make b2-sources writes.
design = "build/b2/src/design.json"
patience = 3

[files]
synth = "build/b2/pwc/synth/synth.v"
def = "build/b2/pwc/final/final.def"
gds = "build/b2/pwc/final/final.gds"

# B0's constraints, unchanged. B0's hold uncertainty of 10 ps and transition limit of 100 ps stand in its
# constraints alone: the locked limits' clock entries bind first, and their
# slew limit cannot be set twice.
[[mode]]
name = "func"
sdc = ["constraints/pwc_func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwc_shift_b0.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "pwc_bank"
lef = "build/b0/pwc_bank/views/pwc_bank.lef"
gds = "build/b0/pwc_bank/final/final.gds"
report = "build/signoff/pwc_bank_b0/report.json"
lib = { slow = "build/b0/pwc_bank/views/pwc_bank_slow.lib", typical = "build/b0/pwc_bank/views/pwc_bank_typical.lib", fast = "build/b0/pwc_bank/views/pwc_bank_fast.lib" }

[[macro]]
name = "pwc_epoch"
lef = "build/b2/pwc_epoch/views/pwc_epoch.lef"
gds = "build/b2/pwc_epoch/final/final.gds"
report = "build/signoff/pwc_epoch_b2/report.json"
lib = { slow = "build/b2/pwc_epoch/views/pwc_epoch_slow.lib", typical = "build/b2/pwc_epoch/views/pwc_epoch_typical.lib", fast = "build/b2/pwc_epoch/views/pwc_epoch_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement of A0, and B1's new flops joined them in B1's ECO; the resynthesized netlist has none"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "pin resets, each taken in by a two-flop reset synchronizer in its own domain"

# Register ring handshake: the ring node raises reg_request and holds it
# until the core's reg_acknowledge, which the core holds until the request
# falls. Each level crosses through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reg_acknowledge", "u_ring_node.reg_request"]
reason = "four-phase request and acknowledge levels of the register ring, each held until the other side answers"

# The core's synchronized reset reaches the ring node through a two-flop
# synchronizer, so that the ring answers a request while the core is reset.
[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst_n"]
reason = "the core's reset, taken into the ring domain by a synchronizer of its own"

# Held words: the header and data registers of the ring node stay unchanged
# while reg_request is high, and the core loads them on a clock gated by the
# synchronized request; the status and read data stay unchanged while
# reg_acknowledge is high, and the ring node loads them on a clock gated by
# the synchronized acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.header_q", "u_ring_node.data_q"]
to = ["u_regs.request_index_q", "u_regs.request_write_q", "u_regs.request_data_q"]
reason = "request words held under reg_request, loaded by the core on the clock gate that its request synchronizer opens"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_status", "u_regs.reg_rdata"]
to = ["u_ring_node.reply_status_q", "u_ring_node.reply_data_q"]
reason = "answer words held under reg_acknowledge, loaded by the ring node on the clock gate that its acknowledge synchronizer opens"

# Writes are whole 64-byte lines: the interface ignores the low six address
# bits on the receive side and drives them zero on AXI, with one beat of
# fixed size, burst type, cache and protection attributes.
[[allow]]
what = "unread_input"
names = ["rx_addr[0]", "rx_addr[1]", "rx_addr[2]", "rx_addr[3]", "rx_addr[4]", "rx_addr[5]"]
reason = "line address: bits 5:0 of a 64-byte write are ignored, as the interface specification gives them"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
         "m_axi_awaddr[5]", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awcache", "m_axi_awprot",
         "m_axi_wlast"]
reason = "one 64-byte beat per write at a line address, with fixed attributes, as the interface specification gives them"

# The ECO starts from B1's routed top. Its logic changes by the patch, so
# logic and netlist are not kept; ports, pins, outline, clock tree and every
# placed cell stay. The patch only adds cells: an AND2 before each of the
# eight handshake outputs, and the round's buffers.
[frozen]
start = "build/b1/pwc/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# At most 3% of B1's top cells added, resized or moved
[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
