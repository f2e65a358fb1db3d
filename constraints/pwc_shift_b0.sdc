# CLOCKS
# The tester drives both clock pins at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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
set ring [at_mean_arrival ring_clk]

# Core ports
set ports [get_ports {rx_* m_axi_* flush_*} -filter "direction == input"]
lappend ports {*}[get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$core -max 3000 $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports {rx_* m_axi_* flush_*} -filter "direction == output"]
lappend ports {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$core -max 3000 $ports
set_output_delay {*}$core -min 0 $ports

# Ring ports and the ring's scan chain
set ports [get_ports {ring_in_valid ring_in_data* ring_out_ready scan_in[10]}]
set_input_delay {*}$ring -max 3000 $ports
set_input_delay {*}$ring -min 0 $ports
set ports [get_ports {ring_out_valid ring_out_data* ring_in_ready scan_out[10]}]
set_output_delay {*}$ring -max 3000 $ports
set_output_delay {*}$ring -min 0 $ports

# RESETS
# The reset pins are asynchronous and reach only the first flop of their
# synchronizer. The zero input delay only names the clock of the start point;
# a 1 ns bound keeps the wire short, and hold has no meaning there.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 1000
set_false_path -hold -from [get_ports core_rst_n]
# Same bound and reason for the ring reset.
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 1000
set_false_path -hold -from [get_ports ring_rst_n]

# RING AND CORE CROSSING
# The tester's two clocks have no fixed phase, so the crossing keeps the
# functional bound: one core period of 1 ns on every path from the ring node to
# the core registers, and no hold check between the unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1000
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same bound and reason for responses from the core registers to the ring.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
