source [file dirname [info script]]/corners.tcl
open_built $::env(IN_DB) $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)

# layer adjustments
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route, which stops on any overflow
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
summarize $reports/5_1_grt_before_repair.txt

# repair against the global route
# A few configuration words fan out to a hundred gates, and their wires only
# show once routed. Setup keeps a margin of 20 ps, which the slow corner lost
# from here to the extracted layout. Hold keeps only a small one: the tree's
# margin still stands, hold moved by 2 ps or less from here to the extracted
# layout, and each extra buffer on a match input costs it the setup slack it
# has. Hold buffers are LVT, as in the tree stage.
# The scan controls are released for repair_design, as in placement, since
# it leaves a net under case analysis alone: held, the scan enable's nets of
# 40 loads reached 382 ps of slew here against 320 ps, 1,793 pins in all.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
set other_vt [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}]
set_dont_use $other_vt
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS) -max_buffer_percent 40
unset_dont_use $other_vt
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners $reports/5_1_grt
summarize $reports/5_1_grt_summary.txt
write_db $::env(GRT_DB)

# antennas
# The kit's LEFs give no antenna rule and no diode, so nothing can be
# repaired; the check stops the stage on any violation instead.
if {[check_antennas -report_file $reports/5_1_antenna.txt] > 0} {
  error "antenna violations, see $reports/5_1_antenna.txt"
}

# detailed route
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $::env(OUT_DB)
