source $::env(FLOW_COMMON)/eco_common.tcl
read_db $::env(IN_DB)
set_thread_count $::env(THREADS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(REPORTS)

puts "clock rules: [eco_clock_rules_from $::env(MIN_CLK_ROUTING_LAYER)] layer rules take the layer's spacing"
global_route -start_incremental

# strap pairs, vias and M3 patches of the plan, on a wire of their own, and
# the signal nets that they touch lose their wires
set added {}
set cleared 0
set handle [open $::env(PLAN)]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line " "]
  set kind [lindex $fields 0]
  set name [lindex $fields 1]
  if {$kind eq "clear"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "plan names no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    continue
  }
  if {![dict exists $added $name]} {
    dict set added $name [odb::dbSWire_create [$block findNet $name] ROUTED]
  }
  set swire [dict get $added $name]
  if {$kind eq "wire"} {
    lassign [lrange $fields 2 end] layer x0 y0 x1 y1
    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
  } elseif {$kind eq "via"} {
    lassign [lrange $fields 2 end] via_name x y
    set via [$block findVia $via_name]
    if {$via eq "NULL"} {
      error "plan names no via $via_name"
    }
    odb::dbSBox_create $swire $via $x $y STRIPE
  } else {
    error "unread plan line: $line"
  }
}
close $handle
puts "straps added on [dict size $added] nets, $cleared signal nets to reroute"

# the guides of the cleared nets are kept in the database, which the
# detailed route passes (route_pass.tcl) read in processes of their own
global_route -end_incremental -congestion_report_file $reports/8_1_straps_congestion.rpt

foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $reports/8_1_straps_grid_$net.rpt]} {
    error "supply $net has unconnected nodes, see $reports/8_1_straps_grid_$net.rpt"
  }
}
write_db $::env(OUT_DB)
