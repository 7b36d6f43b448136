# Procedures shared by the ECO stages of the tile and the top, which work on
# a routed database with the flow's extracted parasitics loaded.

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# the routed cells and connections, to find what the edits change
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  return [list $cells $nets]
}

# only new and resized cells move
proc eco_legalize {snapshot} {
  lassign $snapshot routed_cells routed_nets
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# wires of the nets whose pins changed or moved are destroyed; returns their number
proc eco_clear_changed {snapshot} {
  lassign $snapshot routed_cells routed_nets
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [eco_net_pins $net])} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $changed]
}

# The router can stop on a pin without access (DRT-1231) on a net that the
# edits left alone. That net loses its wires too, and routing starts again.
# Returns the router's log.
proc eco_detailed_route {drc_report} {
  set block [ord::get_db_block]
  while 1 {
    file delete -force $drc_report
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $drc_report \
        -droute_end_iter 64 \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $log
    }
    set cleared 0
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      set net [[$block findITerm $pin] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "rerouting [$net getName] for $pin"
        incr cleared
      }
    }
    if {![string match *DRT-1231* $message] || $cleared == 0} {
      error $message
    }
  }
}

# the router's markers: the count that its log ends with, and the nets that
# its report names; a log without a count, or a report that disagrees with
# it, stops the stage
proc eco_markers {log drc_report} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {[llength $counts] == 0} {
    error "the router's log gives no count of violations"
  }
  set count [lindex $counts end]
  set markers 0
  set nets {}
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr markers
      } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        # names as the database holds them, escapes included
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
          dict set nets $name 1
        }
      }
    }
    close $handle
  } elseif {$count != 0} {
    error "the router counts $count violations but wrote no report $drc_report"
  }
  if {$markers != $count} {
    error "the router counts $count violations, its report $drc_report lists $markers"
  }
  return [list $count [dict keys $nets]]
}

# The clock's nets carry double spacing: the tree builder's rules (CTS_NDR_*)
# and the top's clock line. The clock runs on MIN_CLK_ROUTING_LAYER and up;
# below it its nets only reach the cells' pins, which stand at the layer's
# own spacing from the rails. On the rebuilt tile the ECO router left 281
# markers after 60 iterations without change, 271 on M1 and M2 and 195 of
# them between a clock net and a rail. The rules keep their double spacing
# from MIN_CLK_ROUTING_LAYER up, and take each lower layer's own spacing.
# Returns the number of layer rules changed.
proc eco_clock_rules_from {min_layer} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set min_level [[$tech findLayer $min_layer] getRoutingLevel]
  set changed 0
  foreach rule [$block getNonDefaultRules] {
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $min_level} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
        $layer_rule setSpacing [$layer getSpacing]
        incr changed
      }
    }
  }
  return $changed
}

# Detailed routing that must end without a marker. After each pass the nets
# that the markers name lose their wires and are routed again, up to
# $rounds more passes; a marker left then stops the stage.
proc eco_route_clean {drc_report rounds} {
  set block [ord::get_db_block]
  set log [eco_detailed_route $drc_report]
  for {set round 1} {1} {incr round} {
    lassign [eco_markers $log $drc_report] count nets
    puts "router markers after pass $round: $count"
    if {$count == 0} {
      return
    }
    if {$round > $rounds} {
      file copy -force $drc_report $drc_report.left
      error "$count router markers left after [expr {$rounds + 1}] passes, see $drc_report"
    }
    set cleared 0
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "rerouting $cleared nets named by the markers"
    if {$cleared == 0} {
      error "$count router markers left on nets without wires to reroute, see $drc_report"
    }
    set log [eco_detailed_route $drc_report]
  }
}

# hold by delay cells
# With the extracted parasitics loaded, repair_timing cannot see what a new
# buffer adds: on the first routed tile it inserted 19 and still read the
# same -5.4 ps at the fast corner. Each endpoint that misses the hold margin
# at the fast corner gets one delay cell ahead of its pin instead, the
# smallest whose fast delay covers the miss, where the slow corner's setup
# slack exceeds its slow delay by 5 ps. The slow delays are those read on
# the routed tile: an HB1 took 42.5 ps at SS against 12 ps at FF, and a
# first rule of three times the fast delay left -1.3 ps of setup. The
# endpoints are named first, since the timer's paths lapse at the first
# edit. An LVT BUFx2 (about 10 ps at FF and 25 ps at SS) comes first for
# the smallest misses: the tile of 3a4e2c3, padded in LVT against its
# restated match budgets, left 96 match inputs at up to -1.3 ps of hold at
# FF with 35 to 40 ps of setup slack, under an HB1's 45 ps at SS. Returns
# the number of cells added.
proc eco_delay_hold_endpoints {margin prefix dry_run {skip {}}} {
  set cells {BUFx2_ASAP7_75t_L 10 25 HB1xp67_ASAP7_75t_R 12 45 HB2xp67_ASAP7_75t_R 20 65 HB3xp67_ASAP7_75t_R 29 88}
  set added 0
  set left {}
  set names {}
  # endpoints that are skipped must not crowd out the others
  set count [expr {[llength $skip] > 0 ? 5000 : 500}]
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count $count \
      -endpoint_path_count 1 -slack_max $margin] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  foreach name $names {
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      lappend left [format "%s hold %.1f, held" $name [get_property [get_pins $name] slack_min]]
      continue
    }
    set pin [get_pins $name]
    set hold [get_property $pin slack_min]
    set need [expr {$margin - $hold}]
    set setup [get_property $pin slack_max]
    set chosen ""
    foreach {cell delay slow} $cells {
      if {$delay >= $need} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq "" || $setup < $slow + 5} {
      lappend left [format "%s hold %.1f setup %.1f" $name $hold $setup]
      continue
    }
    puts [format "hold: %s before %s (hold %.1f ps, setup %.1f ps)" $chosen $name $hold $setup]
    if {!$dry_run} {
      insert_buffer -buffer_cell $chosen -load_pins $pin \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    }
    incr added
  }
  foreach item $left {
    puts "hold: left $item"
  }
  return $added
}
