lassign $argv level out threads slvt_limit
set platform $::env(PLATFORM_DIR)
file mkdir $out
set_thread_count $threads

# LIBRARIES
# Slow corner only. The register file macros come last, since the first library sets the units.
read_liberty {*}$::env(SYNTH_LIBS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_32x46.lef
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, so flops map to DFFHQN and scan insertion swaps them for SDFH.
set_dont_use {DFFHQx4_* FAx1_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# DESIGN
set partitions {pwc_bank pwc_epoch}
set boxes {}
if {$level ni $partitions} {
  foreach partition $partitions {
    lappend boxes -blackbox $partition
  }
}
# A revision's patched copy of the RTL stands in another folder.
set rtl [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
read_rtl -top $level -library_dir $rtl -ignore_assertions {*}$boxes $rtl/pwc_pkg.sv $rtl/$level.sv

# REGISTERS
# Registers keep their names and polarity so that the equivalence check and sign-off pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# Port budgets count from the mean clock arrival at the registers, not from the
# clock pin, so the registers take the edge at 0 here instead of after an
# estimated tree.
set_clock_latency 0 [all_clocks]
# Aim 5% beyond the sign-off derate, as room for what placement and routing lose.
set_timing_derate -late 1.10
# Keep every clock gate of the RTL, also one whose enable is constant.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# SYNTHESIS
synthesize -stages $out/stages

# NETLIST AND REPORTS
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/rules.txt

# THRESHOLD VOLTAGE MIX
set counts [dict create L 0 SL 0 R 0 block 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts block
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
set report [open $out/vt_mix.txt w]
puts $report "level $level"
puts $report "cells $cells"
puts $report "macros and partitions [dict get $counts block]"
foreach {vt label} {L LVT SL SLVT R RVT} {
  puts $report [format "%s %d" $label [dict get $counts $vt]]
}
puts $report [format "slvt_share %.1f%%" $share]
close $report
if {$share > $slvt_limit} {
  error [format "SLVT is %.1f%% of the cells, over the limit of %s%%" $share $slvt_limit]
}
