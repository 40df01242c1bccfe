# Azores-MV functional mode

# Take the core period from the mode, base revision by default
if {[info exists ::env(PERIOD)]} {
    set core_period $::env(PERIOD)
} else {
    set core_period 11.561
}
set reg_period 20.0

# Create the clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

# Set the uncertainty
# The core setup margin stays at 3% of the base period (0.3468 ns) in the 90 MHz revision too.
set_clock_uncertainty -setup 0.3468 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the test pins
# Functional mode shifts nothing, so scan_en is low at every scan flop and clock gate.
set_case_analysis 0 [get_ports scan_en]
# Functional mode uses the reset synchronizers, so their scan bypass is off.
set_case_analysis 0 [get_ports scan_mode]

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

# Budget the input link at 40% each way
set input_link_in [get_ports {in_valid in_data[*] in_flow[*] in_eol in_sof in_field}]
set input_link_budget [expr {0.40 * $core_period}]
set_input_delay {*}$core_edge -max $input_link_budget $input_link_in
set_input_delay {*}$core_edge -min 0.0 $input_link_in
set_output_delay {*}$core_edge -max $input_link_budget $input_link_out
set_output_delay {*}$core_edge -min 0.0 $input_link_out

# Budget the output link at 45% each way
set output_link_in [get_ports out_ready]
set output_link_budget [expr {0.45 * $core_period}]
set_input_delay {*}$core_edge -max $output_link_budget $output_link_in
set_input_delay {*}$core_edge -min 0.0 $output_link_in
set_output_delay {*}$core_edge -max $output_link_budget $output_link_out
set_output_delay {*}$core_edge -min 0.0 $output_link_out

# Budget scan chains 0 to 7 at 40% each way
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_budget [expr {0.40 * $core_period}]
set_input_delay {*}$core_edge -max $scan_core_budget $scan_core_in
set_input_delay {*}$core_edge -min 0.0 $scan_core_in
set_output_delay {*}$core_edge -max $scan_core_budget $scan_core_out
set_output_delay {*}$core_edge -min 0.0 $scan_core_out

# clk_reg ports, counted from the mean clock arrival
set reg_edge [at_mean_arrival clk_reg]

# Budget the register port at 10 ns each way
set register_port_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_edge -max 10.0 $register_port_in
set_input_delay {*}$reg_edge -min 0.0 $register_port_in
set_output_delay {*}$reg_edge -max 10.0 $register_port_out
set_output_delay {*}$reg_edge -min 0.0 $register_port_out

# Budget scan chain 8 at 40% each way
set scan_reg_in [get_ports {scan_in[8]}]
set scan_reg_budget [expr {0.40 * $reg_period}]
set_input_delay {*}$reg_edge -max $scan_reg_budget $scan_reg_in
set_input_delay {*}$reg_edge -min 0.0 $scan_reg_in
set_output_delay {*}$reg_edge -max $scan_reg_budget $scan_reg_out
set_output_delay {*}$reg_edge -min 0.0 $scan_reg_out

# Bound the register-port crossing
# clk_reg and clk_core are asynchronous. Only the request level and the acknowledge level cross
# through two-flop synchronizers, and the request register and the read data are held stable
# while they are sampled, so every path between the clocks is bounded to 10 ns (under one core
# period) instead of timed against the other clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Bound the acknowledge level and read data into clk_reg for the same reason, under one core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Drop hold between the asynchronous clocks, because the synchronizers and the handshake order the transfers.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Drop hold from clk_core to clk_reg, because the synchronizers and the handshake order the transfers.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Bound the reset inputs
# rst_core_n and rst_reg_n reach only the catching flops of the reset synchronizers in each
# domain. Every other register is reset from a synchronizer flop on a clock edge, so the raw
# resets get a bound on their skew across the block instead of a budget against a clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# Drop hold on the raw resets, because only the synchronizer outputs reset or release any register.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
