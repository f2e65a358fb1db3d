source [file dirname [info script]]/../flow/setup.tcl

# REPAIR MARGINS
# Hold keeps 5 ps beyond the uncertainty, as in the A0 flow, because flat
# timing reads a partition's hold 4 to 6 ps worse than its own run. Slew
# keeps 5% of the 100 ps limit for the new extraction.
set hold_margin 5
set slew_margin 5

# The functional constraints let the flush and B inputs change no earlier
# than the top's port buffer (15 ps), and the shift constraints from 0. At
# B0's 10 ps of hold uncertainty, m_axi_bvalid missed hold in shift by 3 ps.
set shift_hold_inputs {flush_* m_axi_b*}

source [file dirname [info script]]/round.tcl
