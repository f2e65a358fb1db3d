source [file dirname [info script]]/../flow/setup.tcl

# REPAIR MARGINS
# A margin just under zero pads no end that meets hold. At 2 ps, on an
# earlier top whose hold buffers were 14.8% of its area, the repair added
# 869 buffers for two ends that it could not mend. The partitions keep
# their own 5 ps inside their views.
set hold_margin -0.01
set slew_margin 5

# The flush and B ports reach the epoch partition's pins through the top
# without a register, and their hold at B0 rests on what stands between
# port and pin: those nets and any buffer on them stay as in A0.
set kept_partition_pins {pwc_epoch {flush_* m_axi_b*}}

source [file dirname [info script]]/round.tcl
