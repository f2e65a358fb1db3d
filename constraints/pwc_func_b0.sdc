# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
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
# Functional mode holds the scan muxes on their data inputs; the shift constraints time the chains.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Receive pipeline, west edge
set ports [get_ports rx_* -filter "direction == input"]
set_input_delay {*}$core -max 400 $ports
set_input_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max 400 [get_ports rx_ready]
set_output_delay {*}$core -min 0 [get_ports rx_ready]

# AXI write address and data, east edge
set ports [get_ports {m_axi_aw* m_axi_w*} -filter "direction == output"]
set_output_delay {*}$core -max 550 $ports
set_output_delay {*}$core -min 0 $ports
set ports [get_ports {m_axi_awready m_axi_wready}]
set_input_delay {*}$core -max 550 $ports
set_input_delay {*}$core -min 0 $ports

# AXI write response, east edge, wired through to the epoch partition
set ports [get_ports m_axi_b* -filter "direction == input"]
set_input_delay {*}$core -max 500 $ports
set_input_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max 550 [get_ports m_axi_bready]
set_output_delay {*}$core -min 0 [get_ports m_axi_bready]

# Flush request and acknowledge, north edge, wired through to the epoch partition
set ports [get_ports flush_* -filter "direction == input"]
set_input_delay {*}$core -max 450 $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports flush_* -filter "direction == output"]
set_output_delay {*}$core -max 450 $ports
set_output_delay {*}$core -min 0 $ports

# Register ring, south edge
set ports [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set_input_delay {*}$ring -max 5000 $ports
set_input_delay {*}$ring -min 0 $ports
set ports [get_ports {ring_out_valid ring_out_data* ring_in_ready}]
set_output_delay {*}$ring -max 5000 $ports
set_output_delay {*}$ring -min 0 $ports

# Scan chains, south edge: chains 0 to 9 run on core_clk, chain 10 on ring_clk
set ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$core -max 500 $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$core -max 500 $ports
set_output_delay {*}$core -min 0 $ports
set_input_delay {*}$ring -max 500 [get_ports {scan_in[10]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$ring -max 500 [get_ports {scan_out[10]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[10]}]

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
# The ring node passes requests and responses through two-flop synchronizers
# with the data held stable behind them. One core period bounds every crossing
# path, so held data settles before the synchronized request is acted on, and
# the unrelated clocks get no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1000
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same bound and reason for responses from the core registers to the ring.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
