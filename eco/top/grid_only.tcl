# the plan's straps without the reroute, for judging the grid alone
source [file dirname [info script]]/straps.tcl
read_db $::env(IN_DB)
puts "straps: [apply_strap_plan $::env(PLAN)] signal nets lose their wires"
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply $net has unconnected nodes"
  }
}
write_db $::env(OUT_DB)
