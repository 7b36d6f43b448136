# Setup and hold of one mode at the slow and fast corners, on the extracted
# layout; one line a corner and check, in the form
#   func slow setup_wns_ps 3.2
source flow/top/corners.tcl
open_built $::env(IN_DB) $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}
# the port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read, here first without
# parasitics: read them again
read_constraints $::env(SDC_FILE)

set mode $::env(MODE)
set prefix $::env(REPORTS)/$::env(STAGE)_$mode
report_corners $prefix
set summary [open $prefix.txt w]
foreach corner $::env(CORNERS) {
  foreach {check side} {setup max hold min} {
    puts $summary [format "%s %s %s_wns_ps %.1f" $mode $corner $check [sta::worst_slack -corner $corner -$side]]
    puts $summary [format "%s %s %s_tns_ps %.1f" $mode $corner $check [sta::total_negative_slack -corner $corner -$side]]
  }
}
close $summary
