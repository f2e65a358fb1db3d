# B0's round of the top, on B0's routed top, with B1's patch
set start_stage b0
set eco_cones $::env(ECO_CONES)
set eco_patch [file dirname [info script]]/patch.tcl
set eco_shift_hold 1
source [file dirname [info script]]/../pwc.tcl
