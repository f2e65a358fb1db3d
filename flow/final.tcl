source [file dirname [info script]]/setup.tcl
set timing_corners {slow typical fast}
source $flow_dir/corners.tcl
load_timed_stage final fill 1

# HAND-OFF FILES
# The database and DEF are written ahead of extraction, which drops the
# router's patches from the database.
save_stage final
file mkdir $results/final
file copy -force $results/final.def $results/final/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $results/final/final.v

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final/final.spef
read_spef $results/final/final.spef

# REPORTS
report_timing_summary $results/reports/final_timing.rpt
report_clocks $results/reports/final_clock.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_limits.rpt
report_design_area > $results/reports/final_area.rpt
report_cell_usage >> $results/reports/final_area.rpt
