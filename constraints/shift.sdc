# Azores-MV scan shift mode

# Create the shift clocks
set shift_period 40.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]

# Set the uncertainty
set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the test pins
# Shift mode selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses both reset synchronizers and holds every internal reset inactive.
set_case_analysis 1 [get_ports scan_mode]

# Drive every input from a neighbour's buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load the outputs by interface
set input_link_out [get_ports in_ready]
set output_link_out [get_ports {out_valid out_data[*] out_sof out_eol}]
set register_port_out [get_ports {reg_ack reg_rdata[*]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_reg_out [get_ports {scan_out[8]}]
set_load 0.010 $input_link_out
set_load 0.025 $output_link_out
set_load 0.015 $register_port_out
set_load 0.010 $scan_core_out
set_load 0.010 $scan_reg_out

source /opt/signoff/sdc.tcl

# clk_core ports, counted from the mean clock arrival
set core_edge [at_mean_arrival clk_core]

# Budget scan chains 0 to 7 at 40% each way
set scan_budget [expr {0.40 * $shift_period}]
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_edge -max $scan_budget $scan_core_in
set_input_delay {*}$core_edge -min 0.0 $scan_core_in
set_output_delay {*}$core_edge -max $scan_budget $scan_core_out
set_output_delay {*}$core_edge -min 0.0 $scan_core_out

# Keep the input link at its functional share of the period
set input_link_in [get_ports {in_valid in_data[*] in_flow[*] in_eol in_sof in_field}]
set input_link_budget [expr {0.40 * $shift_period}]
set_input_delay {*}$core_edge -max $input_link_budget $input_link_in
set_input_delay {*}$core_edge -min 0.0 $input_link_in
set_output_delay {*}$core_edge -max $input_link_budget $input_link_out
set_output_delay {*}$core_edge -min 0.0 $input_link_out

# Keep the output link at its functional share of the period
set output_link_in [get_ports out_ready]
set output_link_budget [expr {0.45 * $shift_period}]
set_input_delay {*}$core_edge -max $output_link_budget $output_link_in
set_input_delay {*}$core_edge -min 0.0 $output_link_in
set_output_delay {*}$core_edge -max $output_link_budget $output_link_out
set_output_delay {*}$core_edge -min 0.0 $output_link_out

# clk_reg ports, counted from the mean clock arrival
set reg_edge [at_mean_arrival clk_reg]

# Budget scan chain 8 at 40% each way
set scan_reg_in [get_ports {scan_in[8]}]
set_input_delay {*}$reg_edge -max $scan_budget $scan_reg_in
set_input_delay {*}$reg_edge -min 0.0 $scan_reg_in
set_output_delay {*}$reg_edge -max $scan_budget $scan_reg_out
set_output_delay {*}$reg_edge -min 0.0 $scan_reg_out

# Keep the register port at its functional share of the period
set register_port_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_port_budget [expr {0.50 * $shift_period}]
set_input_delay {*}$reg_edge -max $register_port_budget $register_port_in
set_input_delay {*}$reg_edge -min 0.0 $register_port_in
set_output_delay {*}$reg_edge -max $register_port_budget $register_port_out
set_output_delay {*}$reg_edge -min 0.0 $register_port_out

# Bound the register-port crossing
# The shift clocks come from separate tester pins and no chain mixes them, so the functional
# paths between them keep the same 10 ns bound as in functional mode instead of a budget
# against the other clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Bound the paths from clk_core into clk_reg for the same reason.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Drop hold between the separately sourced shift clocks, because no chain crosses between them.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Drop hold from clk_core to clk_reg, because no chain crosses between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
