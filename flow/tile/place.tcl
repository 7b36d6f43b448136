source $::env(FLOW_COMMON)/open.tcl
open_stage $::env(IN_DB) $::env(SDC_FILE)
global_connect
set_dont_use $::env(DONT_USE)
check_constraints $::env(REPORTS)/3_place_check_setup.txt

# electrical repair
# repair_design leaves a net under case analysis alone, so the scan controls
# are released for it to buffer the scan enable's loads, and held again after
# A configuration word's bit reaches up to 140 gate inputs across the tile
# through one buffer, whose wires only show once routed: in the build of
# 9dbc2ee such a net of 70 loads had 84.8 ps of wire to its far load and the
# predicate path behind it failed setup after the ECO by 21.7 ps. Nets are
# held to 40 loads here, so that each gets a buffer tree placed with it.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set_max_fanout 40 [current_design]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_tie_fanout -separation 2 [get_lib_pins $::env(TIELO_CELL)/L]
repair_tie_fanout -separation 2 [get_lib_pins $::env(TIEHI_CELL)/H]

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_supplies $::env(REPORTS)/3_place_pdn

# timing at the slow corner, with the derates and uncertainty of the constraints
estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_design_area > $reports/3_place_area.txt

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [expr {[rsz::design_area] * 1e12}]
set summary [open $reports/3_place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "setup_violations %d" [sta::endpoint_violation_count max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "slew_violations %d" [sta::max_slew_violation_count]]
puts $summary [format "capacitance_violations %d" [sta::max_capacitance_violation_count]]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $area * $dbu * $dbu / [$core area]}]]
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
puts $summary [format "cells %d" $cells]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary

write_db $::env(OUT_DB)
