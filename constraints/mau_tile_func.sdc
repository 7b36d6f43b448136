# units: ps and fF

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan is off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# match interface
# The top counts its 613 ps from a spine register, whose clock path and the
# tile's share nothing that the timer credits, so the budgets here add the
# top's port buffer, the window allowed for the tile's clock mean and the 5%
# derates on the top's part of both clock paths (derivation in the plan).
# The -26 ps minimum on the match inputs closes their hold the same way,
# for a tile up to +17 ps late against the spine at FF.
set match_inputs [get_ports {mi_hit[*] mi_instr[*] mi_data[*]}]
set match_outputs [get_ports {mo_valid mo_commit[*]}]
set_input_delay {*}$outside -max 670 $match_inputs
set_input_delay {*}$outside -min -26 $match_inputs
set_output_delay {*}$outside -max 690 $match_outputs
set_output_delay {*}$outside -min -32 $match_outputs

# header vector
set header_inputs [get_ports {hv_in_valid hv_in_data[*]}]
set header_outputs [get_ports {hv_out_valid hv_out_data[*]}]
set_input_delay {*}$outside -max 200 $header_inputs
set_input_delay {*}$outside -min -30 $header_inputs
set_output_delay {*}$outside -max 200 $header_outputs
set_output_delay {*}$outside -min 0 $header_outputs

# configuration bus
set config_inputs [get_ports {cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*] cfg_inject[*]}]
set_input_delay {*}$outside -max 400 $config_inputs
set_input_delay {*}$outside -min -30 $config_inputs
set_output_delay {*}$outside -max 450 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rdata[*]}]

# error pulses
set_output_delay {*}$outside -max 300 [get_ports {err_single err_double}]
set_output_delay {*}$outside -min 0 [get_ports {err_single err_double}]

# core reset, registered again in the spine next to the tile
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min -30 [get_ports rst_n]

# scan chains, which scan_en and test_mode hold still here; the budget is the
# spine's, since chains pass from tile to tile through it
set_input_delay {*}$outside -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -30 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
