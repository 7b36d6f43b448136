# units: ps and fF

# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name cfg_clk -period 8000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan is off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The chains' outputs are 0 while test_mode is 0, and their inputs are not
# read while scan_en is 0, so both are taken as 0.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_case_analysis 0 [get_ports {scan_out[*]}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival cfg_clk]

# match interface
set match_inputs [get_ports {mi_s*_hit[*] mi_s*_instr[*] mi_s*_data[*]}]
set match_outputs [get_ports {mo_s*_valid mo_s*_commit[*]}]
set_input_delay {*}$core -max 613 $match_inputs
set_input_delay {*}$core -min 0 $match_inputs
set_output_delay {*}$core -max 613 $match_outputs
set_output_delay {*}$core -min 0 $match_outputs

# header vector
set header_inputs [get_ports {hv_in_valid hv_in_data[*]}]
set header_outputs [get_ports {hv_out_valid hv_out_data[*]}]
set_input_delay {*}$core -max 425 $header_inputs
set_input_delay {*}$core -min 0 $header_inputs
set_output_delay {*}$core -max 470 $header_outputs
set_output_delay {*}$core -min 0 $header_outputs

# configuration port
set config_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_err}]
set_input_delay {*}$host -max 3200 $config_inputs
set_input_delay {*}$host -min 0 $config_inputs
set_output_delay {*}$host -max 3200 $config_outputs
set_output_delay {*}$host -min 0 $config_outputs

# asynchronous resets
# Each pin is sampled by a two-flop synchronizer in its own domain, so only a
# delay bound of one core period is kept, and no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# crossings between clk and cfg_clk
# The clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or is held data qualified by one, so each keeps a bound of one
# core period from its launching register and no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
