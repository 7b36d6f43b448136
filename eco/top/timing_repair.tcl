# Timing repair after the grid repair, run only when the extracted layout
# misses setup or hold in a mode: sizing for setup with the delay and clock
# line cells held, a delay cell ahead of each hold endpoint (func, then shift
# as flow/top/eco.tcl sets it), and the changed nets routed again.
source flow/top/corners.tcl
source $::env(FLOW_COMMON)/eco_common.tcl
open_built $::env(IN_DB) $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}
read_constraints $::env(SDC_FILE)
summarize $reports/8_3_repair_before.txt

remove_fillers
puts "clock rules: [eco_clock_rules_from $::env(MIN_CLK_ROUTING_LAYER)] layer rules take the layer's spacing"
global_route -start_incremental
set snapshot [eco_snapshot]

# setup
set delay_cells [get_cells -quiet -filter "ref_name =~ HB*"]
set line_cells [get_cells -quiet clock_*]
foreach group [list $delay_cells $line_cells] {
  if {[llength $group] > 0} {
    set_dont_touch $group
  }
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_gate_cloning -skip_buffering
if {[llength $delay_cells] > 0} {
  unset_dont_touch $delay_cells
}

# hold in func
set delay_masters [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}]
unset_dont_use $delay_masters
puts "hold: [eco_delay_hold_endpoints $::env(HOLD_MARGIN_PS) eco_ir_hold 0] delay cells"

# hold in shift, with scan_en at 1 on the scan flops alone and the scan
# inputs budgeted from the mean clock arrival (flow/top/eco.tcl)
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -filter "name == SE" -of_objects [get_cells -filter "ref_name =~ SDF*"]]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[*]}]
puts "shift hold: [eco_delay_hold_endpoints $::env(HOLD_MARGIN_PS) eco_ir_shift_hold 0] delay cells"
set_dont_use $delay_masters
if {[llength $line_cells] > 0} {
  unset_dont_touch $line_cells
}
summarize $reports/8_3_repair_after.txt

eco_legalize $snapshot
puts "rerouting [eco_clear_changed $snapshot] nets"
global_route -end_incremental -congestion_report_file $reports/8_3_repair_congestion.rpt
eco_route_clean $reports/8_3_repair_drc.rpt 2
write_db $::env(OUT_DB)
