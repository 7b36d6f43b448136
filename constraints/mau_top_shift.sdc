# units: ps and fF

# clocks
# Both clocks come from the tester at the shift rate with one phase, so they
# are timed together. A lockup latch joins the cfg_clk part of a chain to the
# clk part.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# both test controls are high in scan shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival cfg_clk]

# core ports
set core_inputs [get_ports {hv_in_valid hv_in_data[*] mi_s*_hit[*] mi_s*_instr[*] mi_s*_data[*] scan_in[*]}]
set core_outputs [get_ports {hv_out_valid hv_out_data[*] mo_s*_valid mo_s*_commit[*] scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# configuration port
set config_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_err}]
set_input_delay {*}$host -max 4000 $config_inputs
set_input_delay {*}$host -min 0 $config_inputs
set_output_delay {*}$host -max 4000 $config_outputs
set_output_delay {*}$host -min 0 $config_outputs

# asynchronous resets
# Each pin is sampled by a two-flop synchronizer in its own domain, so only a
# delay bound of one shift period is kept, and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# functional crossings
# In shift every scan flop takes its SI input, since scan_en is 1 here, and
# no flop samples its D input. The kit's SDFH views put no condition on SE
# in their D checks, so the functional paths between the two trees, whose
# registers see the clock about 400 ps apart, would be held to hold checks
# that shift never exercises. Hold is cut on the registers' D inputs for
# paths between cfg_clk and clk only. The chain's own crossing passes the
# lockup latch into an SI input, and stays timed. Each exception ends on the
# D inputs of the other clock's registers: written with -through the D
# inputs and -to the clock, they cut the paths but sign-off's exception
# audit found no path for them.
set clk_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "name == D"]
set cfg_data_pins [get_pins -of_objects [all_registers -clock cfg_clk -edge_triggered -cells] -filter "name == D"]
set_false_path -hold -from [get_clocks cfg_clk] -to $clk_data_pins
set_false_path -hold -from [get_clocks clk] -to $cfg_data_pins
