include = "signoff/pwc.limits.toml"
# B1's RTL and bench are the patched copies that make b1-sources writes.
design = "build/b1/src/design.json"
patience = 3

[files]
synth = "build/b1/pwc/synth/synth.v"
def = "build/b1/pwc/final/final.def"
gds = "build/b1/pwc/final/final.gds"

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
lef = "build/b0/pwc_epoch/views/pwc_epoch.lef"
gds = "build/b0/pwc_epoch/final/final.gds"
report = "build/signoff/pwc_epoch_b0/report.json"
lib = { slow = "build/b0/pwc_epoch/views/pwc_epoch_slow.lib", typical = "build/b0/pwc_epoch/views/pwc_epoch_typical.lib", fast = "build/b0/pwc_epoch/views/pwc_epoch_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement of A0, and B1's new flops join them in the ECO; the resynthesized netlist has none"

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

# The ECO starts from B0's routed top. Its logic changes by the patch, so
# logic and netlist are not kept; ports, pins, outline, clock tree and every
# placed cell stay, but for these exceptions:
# - clock_tree: the 72 new flops, each a new sink, and the leaf buffers
#   clkbuf_leaf_b1_u_ingress and clkbuf_leaf_b1_u_regs, each added on the
#   parent net of the nearest leaf, because no leaf of core_clk's own tree
#   by the ingress's 13 flops or the registers' 59 has room for them within
#   what a leaf of its kind drives today, with the flops standing around its
#   own sinks;
# - placement: the 134 gates of the register read path's old cone, left
#   driving nothing once the new cones feed the read registers, and removed
#   (the names that the round's report eco_cells.rpt lists as removed).
[frozen]
start = "build/b0/pwc/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "revision B1's new flops and their two leaf buffers join the clock tree, and the dead gates of the old read path are removed"
except = [
  "clkbuf_leaf_b1_u_ingress", "clkbuf_leaf_b1_u_regs",
  "u_ingress.epoch_error_*", "u_regs.epoch_error_*", "u_regs.last_*", "u_regs.u_epoch_errors.*",
  "rebuffer13161", "rebuffer15115", "rebuffer15116", "rebuffer15117", "rebuffer15118",
  "rebuffer15136", "rebuffer15153", "rebuffer15154", "rebuffer7088", "rebuffer7089", "_29134_",
  "_29137_", "_29139_", "_29140_", "_29141_", "_29142_", "_29143_", "_29144_", "_29145_",
  "_29146_", "_29147_", "_29148_", "_29149_", "_29150_", "_29151_", "_29152_", "_29153_",
  "_29154_", "_29155_", "_29156_", "_29157_", "_29159_", "_29161_", "_29162_", "_29163_",
  "_29164_", "_29165_", "_29166_", "_29167_", "_29168_", "_29169_", "_29170_", "_29171_",
  "_29172_", "_29175_", "_29176_", "_29177_", "_29178_", "_29179_", "_29180_", "_29181_",
  "_29182_", "_29183_", "_29184_", "_29187_", "_29188_", "_29189_", "_29192_", "_29193_",
  "_29194_", "_29195_", "_29196_", "_29197_", "_29198_", "_29199_", "_29200_", "_29201_",
  "_29202_", "_29205_", "_29206_", "_29207_", "_29210_", "_29211_", "_29212_", "_29215_",
  "_29216_", "_29217_", "_29220_", "_29221_", "_29222_", "_29223_", "_29224_", "_29225_",
  "_29226_", "_29227_", "_29228_", "_29229_", "_29230_", "_29231_", "_29232_", "_29233_",
  "_29234_", "_29235_", "_29236_", "_29237_", "_29238_", "_29239_", "_29242_", "_29243_",
  "_29244_", "_29245_", "_29246_", "_29247_", "_29250_", "_29251_", "_29252_", "_29253_",
  "_29254_", "_29255_", "_29258_", "_29259_", "_29260_", "_29263_", "_29264_", "_29265_",
  "_29268_", "_29269_", "_29270_", "_29273_", "_29274_", "_29275_", "_29278_", "_29279_",
  "_29280_", "_29281_", "_29282_", "_29283_", "_29286_", "_29287_", "_29288_", "_29289_",
  "_29292_", "_29293_", "_29294_"
]

# At most 3% of B0's top cells added, resized or moved
[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
