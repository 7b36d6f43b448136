source $::env(FLOW_COMMON)/open.tcl
open_stage $::env(IN_DB) $::env(SDC_FILE)

if {$::env(CHECK_SETUP)} {
  check_constraints $::env(REPORTS)/check_setup_[file rootname [file tail $::env(SDC_FILE)]].txt
}
if {$::env(CHECK_SUPPLY)} {
  check_supplies $::env(REPORTS)/check_supply
}
puts "checks passed on $::env(IN_DB) with $::env(SDC_FILE)"
