# Timing from global placement on reads as the sign-off will at the slow
# corner. Crosstalk is left out, because sign-off times extracted wires
# without it; counted, it doubled the top's repair buffers and its crowding.
# The setting stays in the database, so the partition views, which the top
# times as plain Liberty, are written without it.
if {$::stage in {gpl place}} {
  set_signoff_aim -coupling 1
} elseif {$::stage eq "views"} {
  set_signoff_aim -off
}

# Congestion of the placed design, from a global route of a copy
if {$::stage eq "place_reports"} {
  set_routing_layers -signal $::routing_layers
  check_routability -allow_congestion -report_file $::results/reports/place_congestion.rpt
}
