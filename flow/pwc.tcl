# FLOORPLAN
set aspect 0.625                        ;# height over width, 1.6:1
set channel 4.32                        ;# between partitions side by side
set max_channel 8.0
set spine_layers {M4 M6}
set spine_track_share 0.6               ;# of the horizontal tracks left to the spine's buses
set macro_halo [expr {$channel / 2}]    ;# plain channels keep no rows
# Rows keep 5 um from the banks' pin edges, where about 1,300 pins each
# meet the spine: the global route was left a track over there once the
# repairs had added their buffers.
set macro_halo_y 5.0
set tap_distance 25

# One row per interface: edge, share of the edge from and to, port patterns.
# Each keeps to the part of its edge that no partition covers, except that
# the flush and B ports face the epoch partition, whose pins they feed. The
# chains of the west banks (0 and 2) enter in the channel between the south
# banks, the others in the south-east corner.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_groups {
  {left 0 1 {rx_*}}
  {right 0 1 {m_axi_aw* m_axi_w*}}
  {right 0 1 {m_axi_b*}}
  {top 0 1 {flush_*}}
  {bottom 0.3 0.6 {scan_in[0] scan_in[1] scan_in[4] scan_in[5] scan_out[0] scan_out[1] scan_out[4] scan_out[5]}}
  {bottom 0 1 {*}}
}

# ROUTING
set routing_layers M2-M7
# M4 and up hold no cell pins, so they keep less back for the detailed
# router than M2 and M3. The spine's buses run on the horizontal M4 and M6:
# at a quarter on every layer, 27 gcell edges of the spine's M2, M4 and M6
# ended one track over, each with free tracks.
set routing_adjustments {M2 0.2 M3 0.25 M4 0.1 M5 0.15 M6 0.1 M7 0.1}

# POWER
# The top's M7 straps cross the partitions and meet their M6 supply pins; M8
# and M9 carry the supply from the pins on M9. The cut pitches keep the vias
# between straps apart by what the rules ask.
set grid_pin_layer M9
set grid_straps {
  {M5 0.12 5.4 0.3}
  {M6 0.288 5.4 0.513}
  {M7 0.544 10.8 1.0}
  {M8 1.6 21.6 2.0}
  {M9 1.6 21.6 2.0}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}
set macro_cells {pwc_bank pwc_epoch}
set macro_straps {}
set macro_connects {{M6 M7 0.078}}

# PLACEMENT
set placement_density 0.6
# At the default target 4% of the die stood over the routing capacity, in the spine.
set placement_routing_target 0.85

# SCAN
# Chains 0 to 9 carry on from the partitions' chains; the ring clock has one of its own.
set scan_clock core_clk
set scan_chains 10
set top_only_chains {ring_clk}
set scan_band 2.16
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
