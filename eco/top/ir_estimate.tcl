# Static drop of one supply net, fed at the bumps' points with the power of
# a sign-off run, for comparing grid changes ahead of sign-off. Sheet and cut
# resistances are those that sign-off's ir check sets.
source $::env(IR_INPUTS)
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $::env(NET)]

set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
# what-if scaling of one layer's resistance, e.g. SCALE="M7 0.5"
if {[info exists ::env(SCALE)] && $::env(SCALE) ne ""} {
  foreach {layer factor} $::env(SCALE) {
    dict set ohms $layer [expr {[dict get $ohms $layer] * $factor}]
  }
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0

foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
  }
}

# the bumps' points become the net's only pin
set port [odb::dbBTerm_create $net ir_estimate_source]
set pin [odb::dbBPin_create $port]
foreach box $sources($::env(NET)) {
  lassign $box layer x0 y0 x1 y1
  odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT_DIR)/$::env(NET).voltage.csv
