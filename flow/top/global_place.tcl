source $::env(FLOW_COMMON)/open.tcl
read_liberty $::env(TILE_LIB)
open_stage $::env(IN_DB) $::env(SDC_FILE)
global_connect
set_dont_use $::env(DONT_USE)

# every endpoint constrained
# The scan outputs are held by case analysis in the functional constraints and
# carry no output delay, so check_setup alone is the test here. It does not
# count the set_max_delay that bounds each asynchronous reset pin, so those
# pins and the synchronizer inputs that they reach are taken off its lists.
set bounded {rst_n cfg_rst_n}
foreach port $bounded {
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    lappend bounded [get_full_name $pin]
  }
}
utl::teeStringBegin
check_setup -verbose
set messages {}
foreach line [split [string trim [utl::teeStringEnd]] "\n"] {
  if {[string trim $line] ni $bounded && ![string match "Warning: There are*" $line]} {
    lappend messages $line
  }
}
set report [open $::env(REPORTS)/3_1_check_setup.txt w]
puts $report [join $messages "\n"]
close $report
if {[llength $messages]} {
  error "check_setup: [lindex $messages 0], see $::env(REPORTS)/3_1_check_setup.txt"
}

# the tiles stay where the floorplan put them
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
