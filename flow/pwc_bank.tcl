# FLOORPLAN
set utilization 0.56
set aspect 0.5                          ;# height over width
set macro_edge bottom                   ;# away from the pins on the spine edge
set macro_halo 1.0
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers_per_input 5
set hold_buffer_density 0.5             ;# how closely the hold buffers pack beside the pins
set hold_room_density 0.25              ;# share of the pin channels that placement may fill
set tap_distance 25

# One row per interface: edge, share of the edge from and to, port patterns.
# Every port faces the spine, on the vertical pin layer of that edge. Scan
# ports keep to the east end, nearest the top's scan pins.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_groups {
  {top 0.85 1 {scan_*}}
  {top 0 1 {*}}
}

# ROUTING
set routing_layers M2-M6
# Share of each layer's tracks that global routing leaves to the detailed
# router. Cell pins are all on M1, so M4 and up need less room for pin
# access than M2 and M3: at a quarter on every layer, six gcell edges of M4
# and M5 under the spine's port buffers were one track over, with free tracks.
set routing_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.1}

# POWER
# Straps as width, pitch and offset; the supply pins are the M6 straps, which
# the top reaches through M7. The register files get M5 straps of their own
# across their M4 supply pins.
set grid_pin_layer M6
# M5 straps every 2.7 um: at 5.4 um the static drop was 1.06% on VDD, beside
# the tag register files, against the 1% share.
set grid_straps {
  {M5 0.12 2.7 0.3}
  {M6 0.288 5.4 0.513}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
set macro_cells {fakeregfile_.*}
# Their straps are nearly twice as wide and twice as dense as at first: at 0.12 um
# every 2.16 um the drop at the tag register files' VSS pins was 1.09%.
set macro_straps {
  {M5 0.216 1.08 0.3}
}
set macro_connects {{M4 M5} {M5 M6}}

# PLACEMENT
set placement_density 0.65
# At the default target the placer left the line-state multiplexers under the
# wr_data bus at 118% of routing capacity, and global routing one track over.
set placement_routing_target 0.85

# SCAN
set scan_clock core_clk
set scan_chains 2
set scan_band 2.16                      ;# serpentine band height in um
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
