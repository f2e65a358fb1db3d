source [file dirname [info script]]/setup.tcl
set timing_corners {slow fast}
source $flow_dir/corners.tcl
load_timed_stage drt grt 1

set_routing_layers -signal $routing_layers

# DETAILED ROUTE
# A route that ends with violations stops the stage, with their places in the
# report. The router's hook may mend the last ones and write the report again.
proc count_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

set drc_report $results/reports/drt_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
run_hooks route_finish
set violations [count_violations $drc_report]
if {$violations > 0} {
  error "detailed routing left $violations violations: see $drc_report"
}

# TIMING REPAIR
# Hold and setup on extracted wires, where the router repairs a routed design;
# each round is routed again.
set hold_margin 5                       ;# beyond the uncertainty; only ends under it are padded
run_hooks routed_repair
set violations [count_violations $drc_report]
if {$violations > 0} {
  error "timing repair left $violations routing violations: see $drc_report"
}

# CHECKS
if {[check_antennas -report_file $results/reports/drt_antenna.rpt] > 0} {
  error "antenna violations after detailed routing: see $results/reports/drt_antenna.rpt"
}
run_hooks route_checks
connect_supplies

save_stage drt
