# Timing from global placement on reads as the sign-off will at the slow
# corner. Crosstalk is left out, because sign-off times extracted wires
# without it; counted, it doubled the top's repair buffers and its crowding.
# The setting stays in the database, so the partition views, which the top
# times as plain Liberty, are written without it. Its cures of nets that
# neighbours may throw are left out for the same reason: no limit asks for
# them, and at the top they took about 9,000 buffers on nets into and over
# the partitions.
if {$::stage in {gpl place}} {
  set_signoff_aim -coupling 1
  set_signoff_parts -noise_cures 0
} elseif {$::stage eq "cts"} {
  # From the clock tree on, data delays are read at the Liberty tables' own
  # value: at the default share of 0.94 the routed bank and epoch partition
  # met setup by 22 and 31 ps more than the sign-off's slow corner gave them.
  set_signoff_aim -coupling 1 -share 1.0
  set_signoff_parts -noise_cures 0
} elseif {$::stage eq "views"} {
  set_signoff_aim -off
}

# Congestion of the placed design, from a global route of a copy
if {$::stage eq "place_reports"} {
  set_routing_layers -signal $::routing_layers
  check_routability -allow_congestion -report_file $::results/reports/place_congestion.rpt
}

# Hold repair pads only the ends under its margin, not those that meet it
# narrowly.
if {$::stage eq "hold_repair"} {
  set ::hold_options {-hold_missed_only}
}

# Skew and slew limits of the tree builder. The register files' own tree
# comes out as early as it can, not balanced to the registers'.
if {$::stage eq "clock_tree"} {
  set ::tree_options [list -max_skew $::max_skew -max_sink_slew $::max_sink_slew]
  set ::macro_tree_options [list -no_tree_balance -max_sink_slew $::max_sink_slew]
}

# Registers that miss setup on the global routes, and where their time goes
if {$::stage eq "grt_reports"} {
  report_failing_paths -format tsv -slack_max 0 -file $::results/reports/grt_failing.tsv
}

# The router mends the markers that detailed routing leaves, then checks again.
if {$::stage in {route_finish routed_repair}} {
  if {$::stage eq "routed_repair"} {
    repair_routed_timing -hold_margin $::hold_margin -hold_args {-hold_missed_only} \
      -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact]
  }
  finish_route
  detailed_route -check_only -output_drc $::drc_report
}

# Opens and broken wires, by metal alone
if {$::stage eq "route_checks" && [check_wiring] > 0} {
  error "open or broken wires after detailed routing"
}

# Setup repair on failing paths alone, where a stepping asks for it: the
# repair otherwise rebuilds every buffer tree for slack and area before
# detailed routing, also on paths that meet.
if {[info exists ::setup_repair_failing_only] && $::stage in {cts grt}} {
  lappend ::setup_repair_options -few_cells
}
