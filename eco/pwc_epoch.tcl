source [file dirname [info script]]/../flow/setup.tcl

# REPAIR MARGINS
# Hold keeps 5 ps beyond the uncertainty, as in the A0 flow, because flat
# timing reads a partition's hold 4 to 6 ps worse than its own run. Slew
# keeps 5% of the 100 ps limit for the new extraction.
set hold_margin 5
set slew_margin 5

source [file dirname [info script]]/round.tcl
