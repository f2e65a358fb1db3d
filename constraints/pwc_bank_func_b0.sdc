# CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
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
# Functional mode holds the scan muxes on their data inputs; the shift constraints time the chains.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
# Every bank port has a register at its pin, and the other end of each spine
# signal is a register at the top. The bank needs about 120 ps inside (input
# buffer and setup, or clock-to-output and output buffer, plus skew against the
# mean arrival), so it keeps 350 ps and the spine wire at the top gets 650 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Writes from ingress and the synchronized reset
set ports [get_ports {core_rst_n wr_valid wr_line* wr_conn* wr_epoch* wr_byte_en* wr_data*}]
set_input_delay {*}$core -max 650 $ports
set_input_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max 650 [get_ports wr_credit]
set_output_delay {*}$core -min 0 [get_ports wr_credit]

# Epoch order from the epoch partition
set ports [get_ports {drain_epoch* next_open}]
set_input_delay {*}$core -max 650 $ports
set_input_delay {*}$core -min 0 $ports

# Drain candidates
set ports [get_ports cand_* -filter "direction == output"]
set_output_delay {*}$core -max 650 $ports
set_output_delay {*}$core -min 0 $ports
set_input_delay {*}$core -max 650 [get_ports cand_grant]
set_input_delay {*}$core -min 0 [get_ports cand_grant]

# Release by B response
set ports [get_ports {rel_valid rel_entry*}]
set_input_delay {*}$core -max 650 $ports
set_input_delay {*}$core -min 0 $ports

# Scan ports, wired through the top from its south edge: the top's 500 ps and up to 100 ps of its wire
set_input_delay {*}$core -max 600 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 600 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
