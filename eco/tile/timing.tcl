source $::env(FLOW_DIR)/corners.tcl
open_built $::env(IN_DB) $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}

set report [open $::env(OUT_FILE) a]
foreach corner $::env(CORNERS) {
  puts $report [format "%s %s setup_ps %.1f hold_ps %.1f" $::env(MODE) $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
close $report
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 > $::env(OUT_FILE).$::env(MODE)_slow_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 > $::env(OUT_FILE).$::env(MODE)_fast_hold.txt
