# Grid repair on a copy of the routed top: the plan's M7 straps and vias over
# the hot tiles, and the signal nets that they touch routed again. No cell
# moves, so the fill stays.
source flow/top/corners.tcl
source $::env(FLOW_COMMON)/eco_common.tcl
source [file dirname [info script]]/straps.tcl
open_built $::env(IN_DB) $::env(SDC_FILE)
set reports $::env(REPORTS)
set block [ord::get_db_block]

puts "clock rules: [eco_clock_rules_from $::env(MIN_CLK_ROUTING_LAYER)] layer rules take the layer's spacing"
global_route -start_incremental
puts "straps: [apply_strap_plan $::env(PLAN)] signal nets to reroute"
global_route -end_incremental -congestion_report_file $reports/8_1_straps_congestion.rpt

# The router then checks every wire against the new shapes, and a marker
# left after the reroute passes stops the stage.
eco_route_clean $reports/8_1_straps_drc.rpt 2

foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $reports/8_1_straps_grid_$net.rpt]} {
    error "supply $net has unconnected nodes, see $reports/8_1_straps_grid_$net.rpt"
  }
}
write_db $::env(OUT_DB)
