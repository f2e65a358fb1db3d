source [file dirname [info script]]/setup.tcl

set corner_name $::env(VIEW_CORNER)
set views $results/views
file mkdir $views

# A driving cell on the clock port would be counted into every arc of the view.
set channel [open $::env(FUNC_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell}]
close $channel
set view_sdc $views/${level}_view.sdc
set channel [open $view_sdc w]
puts $channel [join $lines \n]
close $channel

# The first timing is done ahead of the constraints, whose check would stop
# at the fast XNOR2 and XOR2 cells' warning of an arc they lack.
read_db $results/$::env(VIEW_SOURCE).odb
report_worst_slack -max
set ::clock_tree_built 1
read_constraints $view_sdc
run_hooks views
if {$::env(VIEW_SOURCE) eq "final"} {
  read_spef $results/final/final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner_name -cell_name $level $views/${level}_$corner_name.lib
if {$corner_name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
