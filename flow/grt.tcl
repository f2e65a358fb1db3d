source [file dirname [info script]]/setup.tcl
set timing_corners {slow fast}
source $flow_dir/corners.tcl
load_timed_stage grt cts 1

set_routing_layers -signal $routing_layers

# GLOBAL ROUTE
# A quarter of each layer's tracks is kept back for the detailed router's way
# into pins and round the register files' straps, but only a tenth of the top
# layer's, which holds no pins and overflowed along the foot of the epoch
# partition's register files. A level may set its own shares as
# routing_adjustments {LAYER SHARE ...}.
if {![info exists routing_adjustments]} {
  lassign [split $routing_layers -] lowest highest
  set routing_adjustments {}
  for {set i [string range $lowest 1 end]} {$i <= [string range $highest 1 end]} {incr i} {
    dict set routing_adjustments M$i 0.25
  }
  dict set routing_adjustments $highest 0.1
}

# The router may end with overflow and only warn, and writes the congestion
# report only when overflow is left. A route that ends over in a few places
# is routed once more with half of that reserve, since the top's spine and
# the epoch partition's pass-through pins came out one to three tracks over
# on one to four gcell edges in most runs, each with free tracks. One that is
# still over stops the stage.
proc set_reserve {scale} {
  dict for {layer share} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer [expr {$share * $scale}]
  }
}

proc overflowed {report} {
  return [expr {[file exists $report] && [file size $report] > 0}]
}

proc route_within_reserve {report} {
  if {![overflowed $report]} {
    return
  }
  file copy -force $report $report.full_reserve
  file delete $report
  set_reserve 0.5
  global_route -verbose -congestion_report_file $report
  if {[overflowed $report]} {
    error "global routing left overflow with half of the reserve: see $report"
  }
  puts "routed with half of the reserve; the overflow with all of it is in $report.full_reserve"
}

set congestion_report $results/reports/grt_congestion.rpt
file delete -force $congestion_report $congestion_report.full_reserve
set_reserve 1.0
global_route -verbose -congestion_report_file $congestion_report
route_within_reserve $congestion_report

# TIMING REPAIR
# Repairs move and add cells, whose routes are mended when the session of
# edits ends. The scan enable is constant in either mode, and a constant net
# takes no slew from its driver in the repair's timer, while sign-off times
# the real edges of its tree: slew and load are repaired with the case
# analysis lifted.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
read_constraints $::env(FUNC_SDC)
repair_timing -setup
set hold_margin 5                       ;# beyond the uncertainty, as at the clock tree
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
route_within_reserve $congestion_report
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF has no antenna rules and no diode cell: the check
# must find nothing, and the router cures any that it could make.
if {[check_antennas -report_file $results/reports/grt_antenna.rpt] > 0} {
  error "antenna violations on the global routes: see $results/reports/grt_antenna.rpt"
}

# CHECKS
check_placement -verbose -report_file_name $results/reports/grt_legal.rpt
connect_supplies
check_macros

# REPORTS
report_timing_summary $results/reports/grt_timing.rpt
report_clocks $results/reports/grt_clock.rpt
run_hooks grt_reports
report_design_area > $results/reports/grt_area.rpt
report_cell_usage >> $results/reports/grt_area.rpt
write_guides $results/grt.guide

# Detailed routing gains some setup slack back, but not a far miss, which the
# placement or the constraints must mend first.
set setup_floor -20
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor} {
  error "setup misses by over [expr {-$setup_floor}] ps on the global routes: see $results/reports/grt_timing.rpt"
}

save_stage grt
