# B0's round of the top, on B1's routed top, with B2's patch
set start_stage b1
set eco_patch [file dirname [info script]]/patch.tcl
source [file dirname [info script]]/../pwc.tcl
