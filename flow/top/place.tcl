source $::env(FLOW_COMMON)/open.tcl
read_liberty $::env(TILE_LIB)
open_stage $::env(IN_DB) $::env(SDC_FILE)
global_connect
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# port buffers
# buffer_ports passes over the scan ports, which the functional constraints
# hold by case analysis. They switch in shift, so each gets its own buffer.
buffer_ports -inputs -outputs
set buffer_cell [get_lib_cells BUFx2_ASAP7_75t_R]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set label [string map {[ _ ] {}} $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {[$box xCenter] / double([$block getDbUnitsPerMicron])}] \
    [expr {[$box yCenter] / double([$block getDbUnitsPerMicron])}]]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $buffer_cell -location $location \
    -buffer_name port_buffer_$label -net_name port_net_$label
}

# electrical repair
# The case analysis of the functional constraints hides the load of every scan
# flop and clock gate on scan_en, which is constant in both modes. It is lifted
# for the rest of the stage, so that scan_en and test_mode get buffer trees
# and the scan paths are timed too. The scan inputs are held at 0 there as
# well, and are freed so that their long nets to the tiles get repaired: the
# first whole run read 706 ps of slew after their port buffers.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports {scan_in[*]}]
estimate_parasitics -placement
# Wires over MAX_WIRE_UM get repeaters. The clean build left 17 pins over the
# 320 ps slew limit at sign-off (up to 418 ps), most of them port buffers on
# the scan inputs' nets from the west edge to the tiles, up to 340 um long,
# which repair by slew alone did not buffer against either estimate.
repair_design -max_wire_length $::env(MAX_WIRE_UM)
repair_tie_fanout -separation 2 [get_lib_pins $::env(TIELO_CELL)/L]
repair_tie_fanout -separation 2 [get_lib_pins $::env(TIEHI_CELL)/H]

# legal placement
# The bank regions go once the banks are legal. check_placement stops on a
# region when the rows cover only part of the core, as they do here.
detailed_placement
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
check_placement -verbose

# setup repair against the placement's wire estimate
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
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

set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set row_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set summary [open $reports/3_place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "setup_violations %d" [sta::endpoint_violation_count max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "row_utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary

write_db $::env(OUT_DB)
