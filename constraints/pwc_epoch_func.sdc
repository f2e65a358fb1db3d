# CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file macros have a typical view only, so their delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# DESIGN RULES
set_max_transition 130 [current_design]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# MODE
# Functional mode holds the scan muxes on their data inputs; the shift constraints time the chains.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
# Every port has a register at its pin. Spine ports split the cycle as at the
# banks: 650 ps for the wire at the top, 350 ps inside. Flush and B ports come
# from the top's pins on the north and east edges through the top's port
# buffers, and the inputs also through the top's hold buffers, so they take
# the top's budgets plus what that path takes at SS.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# The flush and B inputs pass the top's port buffer, whose delay at FF is at
# least 15 ps. Hold on these inputs in B0 counts on that delay, so the top
# keeps the buffer from being resized.
set port_buffer_min 15

# Flush request and acknowledge: 450 ps at the top
set ports [get_ports flush_* -filter "direction == input"]
set_input_delay {*}$core -max 550 $ports
set_input_delay {*}$core -min $port_buffer_min $ports
set ports [get_ports flush_* -filter "direction == output"]
set_output_delay {*}$core -max 520 $ports
set_output_delay {*}$core -min 0 $ports

# AXI write response: 500 ps in and 550 ps out at the top
set ports [get_ports m_axi_b* -filter "direction == input"]
set_input_delay {*}$core -max 630 $ports
set_input_delay {*}$core -min $port_buffer_min $ports
set_output_delay {*}$core -max 610 [get_ports m_axi_bready]
set_output_delay {*}$core -min 0 [get_ports m_axi_bready]

# Increments and held writes from ingress, and the synchronized reset
set ports [get_ports {core_rst_n inc_valid inc_conn* inc_epoch* held_*}]
set_input_delay {*}$core -max 650 $ports
set_input_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max 650 [get_ports {inc_stall inc_hold}]
set_output_delay {*}$core -min 0 [get_ports {inc_stall inc_hold}]

# Epoch order to the banks and the top
set ports [get_ports {newest_epoch* drain_epoch* next_open init_busy}]
set_output_delay {*}$core -max 650 $ports
set_output_delay {*}$core -min 0 $ports

# ID tokens and issue from the drain
set ports [get_ports {id_push id_value*}]
set_output_delay {*}$core -max 650 $ports
set_output_delay {*}$core -min 0 $ports
set ports [get_ports issue_*]
set_input_delay {*}$core -max 650 $ports
set_input_delay {*}$core -min 0 $ports

# Release to the banks
set ports [get_ports rel_*]
set_output_delay {*}$core -max 650 $ports
set_output_delay {*}$core -min 0 $ports

# Status and error clear
set ports [get_ports stat_*]
set_output_delay {*}$core -max 650 $ports
set_output_delay {*}$core -min 0 $ports
set ports [get_ports error_clear_*]
set_input_delay {*}$core -max 650 $ports
set_input_delay {*}$core -min 0 $ports

# Scan ports, wired through the top from its south edge: the top's 500 ps and up to 100 ps of its wire
set_input_delay {*}$core -max 600 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 600 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
