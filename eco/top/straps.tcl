# The plan's straps and vias, on a wire of each supply net's own; the signal
# nets that they touch lose their wires. Returns the number of those nets.
proc apply_strap_plan {plan} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set swires {}
  set cleared 0
  set handle [open $plan]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    set fields [split $line " "]
    lassign $fields kind name
    if {$kind eq "clear"} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$plan names no net $name"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
      continue
    }
    if {![dict exists $swires $name]} {
      dict set swires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
    }
    set swire [dict get $swires $name]
    if {$kind eq "wire"} {
      lassign [lrange $fields 2 end] layer x0 y0 x1 y1
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
    } elseif {$kind eq "via"} {
      lassign [lrange $fields 2 end] via_name x y
      set via [$block findVia $via_name]
      if {$via eq "NULL"} {
        error "$plan names no via $via_name"
      }
      odb::dbSBox_create $swire $via $x $y STRIPE
    } else {
      error "$plan: unread line $line"
    }
  }
  close $handle
  return $cleared
}
