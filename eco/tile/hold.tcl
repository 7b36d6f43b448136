# Hold padding of the grid repair, on the rerouted tile with its extracted
# parasitics. The reroute around the new straps moves wires and vias on
# the header groups' scan paths, where the closed tile's hold was already
# its lowest: in a make signoff run of f167f40 the worst hold at
# the fast corner fell from 4.8 to 1.3 ps (func) with no slack negative,
# and the stage's final check fails a loss over 3 ps. The flow's own timing
# ECO (flow/tile/eco.tcl) pads every endpoint to its 5 ps margin and in the
# first repair run placed 44 delay cells on endpoints that the repair had not
# touched. Here only the endpoints below HOLD_MARGIN_PS at the fast corner
# get a delay cell each (eco_delay_hold_endpoints, as in the flow's ECO),
# where the caller sets the margin to the closed tile's worst fast hold less
# the stage's tolerance; only new cells move, and only the nets whose pins
# changed are routed again.
source $::env(FLOW_DIR)/corners.tcl
source [file dirname [info script]]/../../flow/common/eco_common.tcl
open_built $::env(IN_DB) $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)

foreach {corner spef} $::env(SPEF_FILES) {
  read_spef -corner $corner $spef
}
summarize $reports/8_3_hold_before.txt

remove_fillers
puts "clock rules: [eco_clock_rules_from $::env(MIN_CLK_ROUTING_LAYER)] layer rules take the layer's spacing"
global_route -start_incremental
set snapshot [eco_snapshot]

set delay_masters [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}]
unset_dont_use $delay_masters
set added [eco_delay_hold_endpoints $::env(HOLD_MARGIN_PS) eco_ir_hold 0]
set_dont_use $delay_masters
puts "hold: $added delay cells below $::env(HOLD_MARGIN_PS) ps at the fast corner"
if {$added > $::env(MAX_CELLS)} {
  error "hold padding took $added delay cells, more than the $::env(MAX_CELLS) that the repair may add"
}
summarize $reports/8_3_hold_repair.txt

eco_legalize $snapshot
puts "rerouting [eco_clear_changed $snapshot] nets"
global_route -end_incremental -congestion_report_file $reports/8_3_hold_congestion.rpt
eco_route_clean $reports/8_3_hold_drc.rpt 2

write_db $::env(OUT_DB)
