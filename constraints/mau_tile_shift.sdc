# units: ps and fF

# shift clock from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the tester holds the chains in shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every port at 4.0 ns of the shift cycle
# the minimums cover the offset between the tile's and the spine's clock
# means, as in func: -26 ps at the match inputs, -30 ps at the others
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n hv_in_* mi_* cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*] cfg_inject[*] scan_in[*]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min -30 $inputs
set_input_delay {*}$outside -min -26 [get_ports mi_*]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
