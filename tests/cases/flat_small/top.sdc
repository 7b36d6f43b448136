# units: ps and fF
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 400 [get_ports in]
# no port buffer, so the minimum covers the first flop's hold
set_input_delay {*}$core -min 40 [get_ports in]
set_output_delay {*}$core -max 400 [get_ports out]
set_output_delay {*}$core -min 0 [get_ports out]
