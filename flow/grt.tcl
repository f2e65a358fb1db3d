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

# The router may end with overflow and only warn. Its table of the final
# congestion gives the overflow of each layer; the congestion report that it
# writes beside may also list edges that are only full. A route that ends
# over in a few places is routed again with half, and then a quarter, of
# that reserve, since the top's spine came out one to three tracks over on
# one to four gcell edges in several runs, each with free tracks. One that
# is still over stops the stage.
proc set_reserve {scale} {
  dict for {layer share} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer [expr {$share * $scale}]
  }
}

proc route_overflow {report} {
  set log $::results/reports/grt_route.log
  file delete -force $report
  log_begin $log
  global_route -verbose -congestion_report_file $report
  log_end
  set channel [open $log]
  set text [read $channel]
  close $channel
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]
  if {[llength $totals] == 0} {
    error "no congestion table in $log"
  }
  return [lindex $totals end]
}

proc route_within_reserve {report} {
  foreach scale {1.0 0.5 0.25} {
    set_reserve $scale
    set overflow [route_overflow $report]
    if {$overflow == 0} {
      if {$scale < 1.0} {
        puts "routed with $scale of the reserve; the route before ended over, see $report.over"
      }
      return
    }
    file copy -force $report $report.over
  }
  error "global routing left $overflow tracks of overflow with a quarter of the reserve: see $report"
}

set congestion_report $results/reports/grt_congestion.rpt
file delete -force $congestion_report.over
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
if {![info exists setup_repair_options]} {
  set setup_repair_options {}
}
repair_timing -setup {*}$setup_repair_options
set hold_margin [expr {[info exists placed_hold_margin] ? $placed_hold_margin : 10}] ;# as at the clock tree
set hold_options {}
run_hooks hold_repair
if {[info exists shift_hold_inputs]} {
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $shift_hold_inputs -filter "direction == input"]
}
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
if {[info exists hold_cells]} {
  set_dont_use $hold_cells
}
detailed_placement
global_route -end_incremental

# The update of the repairs' routes gives no table, only the report: a route
# that it leaves over is run again whole.
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  route_within_reserve $congestion_report
}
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
