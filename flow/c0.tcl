# OUTLINE
# The partitions keep the outlines of the RTL freeze. C0's own synthesis for
# the 100 ps transition limit adds about 1% of cell area, which would widen
# the bank by a column of sites.
switch $level {
  pwc_bank {
    set core_outline {176.688 88.560}
  }
  pwc_epoch {
    set core_outline {60.912 122.040}
  }
}

# SCAN
set scan_order gate

# HOLD
# B0's hold uncertainty stands in the constraints from the first stage, so
# the margin beyond it only covers flat timing, which reads a partition's
# hold 4 to 6 ps worse.
set placed_hold_margin 6
# Hold repair alone may use the kit's hold buffers: HB4xp67 gives 34 ps at
# FF, against 13 ps for BUFx2. The other repairs keep to the stronger cells.
set hold_cells {HB*xp67_ASAP7_75t_*}
# The functional constraints let the epoch partition's flush and B inputs
# change no earlier than the top's port buffer (15 ps), the shift
# constraints from 0: m_axi_bid missed hold in shift by 7.7 ps at FF.
if {$level eq "pwc_epoch"} {
  set shift_hold_inputs {flush_* m_axi_b*}
}

# TOP LEVEL
# The placer's buffering passes run at overflows of 0.3 and 0.18, on places
# still far from final. At the top A0 kept 17,305 of their cells, chains of
# small inverters about 18 um apart on the spine's buses, so its buffers now
# come from the slew repair on the legal placement alone. That repair prices
# the long wires by M4 and M5, whose resistance is about 60% of the
# platform's mean signal value, since global routing takes them to M4 to M7.
# Setup repair then sizes cells on failing paths alone, 25 ps beyond the
# clock: its pass over every buffer tree otherwise turned 5,000 of these
# buffers into 14,400 smaller ones, on paths that met.
if {$level eq "pwc"} {
  set placement_keep_resize 0
  set signal_wire_layers {M4 M5}
  set setup_repair_failing_only 1
  set setup_repair_options {-setup_margin 25}
}
