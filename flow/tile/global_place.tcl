source $::env(FLOW_COMMON)/open.tcl
open_stage $::env(IN_DB) $::env(SDC_FILE)
global_connect
set_dont_use $::env(DONT_USE)

# every endpoint constrained
check_constraints $::env(REPORTS)/3_1_check_setup.txt

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
