# FLOORPLAN
set utilization 0.56
set aspect 2.0                          ;# height over width
set macro_edge top                      ;# away from the spine and the drain
set macro_halo 1.0
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers_per_input 5
set hold_buffer_density 0.5             ;# how closely the hold buffers pack beside the pins
set hold_room_density 0.25
set tap_distance 25

# One row per interface: edge, share of the edge from and to, port patterns.
# Flush and B pass straight through the top to the north and east die edges;
# the rest faces the spine and the drain on the south edge. The flush pins
# keep to the east part of the free stretch of the north edge, which moves
# them 0.8 um east of where the stretch alone puts them: without that the
# global route ended a track over below the north-east register file. The
# partition routes with little to spare there.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_groups {
  {top 0.5 0.85 {flush_*}}
  {right 0 1 {m_axi_b*}}
  {bottom 0 1 {*}}
}

# ROUTING
set routing_layers M2-M6

# POWER
# Straps as width, pitch, offset and, where given, the gap from the VSS strap
# to the VDD strap of each pair; the supply pins are the M6 straps, which
# the top reaches through M7. The register files get M5 straps of their own
# across their M4 supply pins.
set grid_pin_layer M6
# Each VDD strap stands 2.1 um east of its VSS strap, not 2.7, so that one
# runs along the west end of the rows beside u_ids. The register files' clock
# buffers are placed at that end, which was fed over 5 um of rail, and the
# drop there was 1.14% on VDD.
set grid_straps {
  {M5 0.12 5.4 0.3 1.98}
  {M6 0.288 5.4 0.513}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
set macro_cells {fakeregfile_.*}
set macro_straps {
  {M5 0.12 2.16 0.3}
}
set macro_connects {{M4 M5} {M5 M6}}

# PLACEMENT
set placement_density 0.65

# CLOCK TREE AND HOLD
# The register files' leaf buffers keep to ground rails of their own (see the
# clock tree stage): two on one rail beside a register file gave a static
# drop of 1.05% on VSS.
set separate_macro_leaves 1
# The functional constraints let the flush and B inputs change no earlier
# than the top's port buffer (15 ps), the shift constraints from 0, and
# m_axi_bid[2] missed hold in shift by 5.3 ps at FF, so hold repair times
# them from 0 as well.
set shift_hold_inputs {flush_* m_axi_b*}

# SCAN
set scan_clock core_clk
set scan_chains 2
set scan_band 2.16                      ;# serpentine band height in um
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
