# CLOCK
# The tester shifts the chains at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file macros have a typical view only, so their delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# DESIGN RULES
set_max_transition 100 [current_design]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# MODE
# Shift mode holds every scan mux on its scan input, and clock gates open.
set_case_analysis 1 [get_ports scan_en]

# PORT BUDGETS
# The tester takes 3 ns of the 10 ns cycle at every port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ports [all_inputs -no_clocks]
set_input_delay {*}$core -max 3000 $ports
set_input_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# The flush and B ports keep the functional mode's hold margin, since the top
# wires them straight through (see the functional constraints).
set pass_through_hold -25
set_input_delay {*}$core -min $pass_through_hold [get_ports {flush_* m_axi_b*} -filter "direction == input"]
set_output_delay {*}$core -min $pass_through_hold [get_ports {flush_* m_axi_b*} -filter "direction == output"]
