source [file dirname [info script]]/setup.tcl
load_stage place gpl

set_routing_layers -signal $routing_layers

# REPAIR
# A tenth of the slew and load limits is kept in hand for the moves of legalization.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose -report_file_name $results/reports/place_legal.rpt

# CHECKS
connect_supplies
check_macros
estimate_parasitics -placement
check_constrained

# REPORTS
set report $results/reports/place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area > $results/reports/place_area.rpt
report_cell_usage >> $results/reports/place_area.rpt
run_hooks place_reports

save_stage place
