source [file dirname [info script]]/corners.tcl
open_built $::env(IN_DB) $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)

# layer adjustments
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route, which stops on any overflow
# The router writes its congestion file only when some tile overflows, so
# without overflow the file takes the final usage table from its log.
tee -variable global_route_log [list global_route -congestion_iterations 50 \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose]
if {![file exists $reports/5_1_congestion.rpt]} {
  set table [string range $global_route_log [string first "Final congestion report" $global_route_log] end]
  set report [open $reports/5_1_congestion.rpt w]
  puts $report [lindex [split $table "\n"] 0]
  foreach line [lrange [split $table "\n"] 1 end] {
    if {![regexp {^(Layer|-+|M\d+|Total) } $line] && ![string match -* $line]} {
      break
    }
    puts $report $line
  }
  close $report
}

estimate_parasitics -global_routing
# the port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read, here first without
# parasitics (the tile pin trim below leaves the spine alone): read them again
read_constraints $::env(SDC_FILE)
summarize $reports/5_1_grt_before_repair.txt
report_clock_offsets $reports/5_1_grt_before_trim_offsets.txt

# electrical repair against the global route
# scan_en and test_mode are freed as in placement, so that the shift paths
# keep their hold repair. repair_design runs before any incremental global
# route in this session: after one, it stopped on an inconsistent
# parasitics state (EST-0104).
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports {scan_in[*]}]
repair_design -max_wire_length $::env(MAX_WIRE_UM)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# tile pin trim
# Routed on M4 to M7, the long clock line to the far column runs faster than
# its M5 estimate at the tree, so the far tiles come early. They are delayed
# again against the global route, before the repair of hold. The detailed
# placer's grid is built above: insert_buffer legalizes each new buffer with
# it, and stopped with a floating-point exception in the placer's macro test
# when the session had none.
for {set round 0} {$round <= 10} {incr round} {
  global_route -start_incremental
  set added [delay_tiles]
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_trim.rpt
  estimate_parasitics -global_routing
  if {$added == 0} {
    break
  }
}
report_clock_offsets $reports/5_1_grt_trimmed_offsets.txt

# timing repair against the global route
repair_timing -setup -repair_tns 100
repair_hold_keeping_match_inputs -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_repair.rpt
check_placement -verbose

# The incremental routes above route only the nets that changed, with few
# rounds to clear overflow: with the tree of 51ce3b8 the third round of the
# tile pin trim stopped on congestion (GRT-0116) where the whole route had
# none. They may end congested, and the whole route is made again here,
# which stops on any overflow.
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion_final.rpt -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

estimate_parasitics -global_routing
report_corners $reports/5_1_grt
report_clock_offsets $reports/5_1_grt_offsets.txt
summarize $reports/5_1_grt_summary.txt

# supply pins of the new buffers; joined only here, since a global_connect
# before the repairs left the parasitics estimator inconsistent (EST-0104)
global_connect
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
