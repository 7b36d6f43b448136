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
proc eco_detailed_route {drc_report} {
  set block [ord::get_db_block]
  while 1 {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $drc_report \
        -droute_end_iter 64 \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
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
# edit. Returns the number of cells added.
proc eco_delay_hold_endpoints {margin prefix dry_run} {
  set cells {HB1xp67_ASAP7_75t_R 12 45 HB2xp67_ASAP7_75t_R 20 65 HB3xp67_ASAP7_75t_R 29 88}
  set added 0
  set left {}
  set names {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $margin] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  foreach name $names {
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
