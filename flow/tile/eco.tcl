source [file dirname [info script]]/corners.tcl
open_built $::env(IN_DB) $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)
set block [ord::get_db_block]

foreach {corner spef} $::env(SPEF_FILES) {
  read_spef -corner $corner $spef
}
summarize $reports/7_1_eco_before.txt

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

remove_fillers
global_route -start_incremental

# the routed cells and connections, to find what the edits change
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [[$inst getMaster] getName]
}
set routed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_nets [$net getName] [net_pins $net]
  }
}

# port buffers
# Buffers, delay cells and inverters count as port buffers. An input held by
# case analysis never switches; an output held here still shifts scan data.
set dbu [$block getDbUnitsPerMicron]
set inserted {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT" && [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]] ne "X"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set label [string map {[ _ ] {}} $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
    -buffer_name eco_port_buffer_$label -net_name eco_port_net_$label
  lappend inserted $name
}
puts "port buffers at [llength $inserted] ports: $inserted"

# slew
# The library's 320 ps slew limit binds at the slow corner on a few nets
# with many loads, which the extracted parasitics show and the placement
# estimate did not: on the first rebuilt tile a BUFx5 drove 69 gate inputs
# at 340 ps. repair_design would add nets that have no parasitics until
# they are routed, so the driver of each such net is resized instead, to the
# smallest buffer of at least twice its drive.
proc upsize_slew_drivers {report} {
  report_check_types -max_slew -violators > $report
  set drivers {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  close $handle
  set sizes {2 3 4 5 6 8 10 12 16 24}
  set resized 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^BUFx(\d+)[f]?_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      puts "slew: left $name ($master is no buffer)"
      continue
    }
    set chosen ""
    foreach size $sizes {
      if {$size >= 2 * $drive} {
        foreach candidate [list BUFx${size}_ASAP7_75t_$vt BUFx${size}f_ASAP7_75t_$vt] {
          if {[get_lib_cells -quiet */$candidate] ne ""} {
            set chosen $candidate
            break
          }
        }
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen eq ""} {
      puts "slew: left $name ($master has no larger buffer)"
      continue
    }
    puts "slew: $name $master to $chosen"
    replace_cell $cell [lindex [get_lib_cells */$chosen] 0]
    incr resized
  }
  return $resized
}
puts "slew: [upsize_slew_drivers $reports/7_1_eco_slew_before.txt] drivers resized"
report_check_types -max_slew -violators > $reports/7_1_eco_slew_after.txt

# timing
# Sizing only, since a net that the edits make has no parasitics until it is
# routed. The delay cells on the inputs stay at first: setup repair took one
# for a buffer on an input with 4 ps of setup slack, and its hold fell to
# -15 ps. A second pass then sizes them, the kit's delay cells freed, only
# where setup still fails.
set delay_cells [get_cells -filter "ref_name =~ HB*"]
set_dont_touch $delay_cells
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_gate_cloning -skip_buffering
unset_dont_touch $delay_cells
set delay_masters [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}]
unset_dont_use $delay_masters
repair_timing -setup -repair_tns 100 -skip_gate_cloning -skip_buffering

# hold
# With the extracted parasitics loaded, repair_timing cannot see what a new
# buffer adds: on the first routed tile it inserted 19 and still read the
# same -5.4 ps at the fast corner. Each endpoint that misses the hold margin
# at the fast corner gets one delay cell ahead of its D pin instead, the
# smallest whose fast delay covers the miss, where the slow corner's setup
# slack exceeds its slow delay by 5 ps. The slow delays are those read on
# the routed tile: an HB1 took 42.5 ps at SS against 12 ps at FF, and a
# first rule of three times the fast delay left -1.3 ps of setup.
proc delay_hold_endpoints {margin dry_run} {
  # each cell's delay at the fast and the slow corner, in ps
  set cells {HB1xp67_ASAP7_75t_R 12 45 HB2xp67_ASAP7_75t_R 20 65 HB3xp67_ASAP7_75t_R 29 88}
  set added 0
  set left {}
  # the timer's paths lapse at the first edit, so the endpoints are named first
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
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    }
    incr added
  }
  foreach item $left {
    puts "hold: left $item"
  }
  return $added
}

puts "hold: [delay_hold_endpoints $::env(HOLD_MARGIN_PS) 0] delay cells"
set_dont_use $delay_masters

# threshold voltage share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "slvt %d of %d cells, %.1f%%" $slvt $cells $slvt_pct]
if {$slvt_pct >= $::env(SLVT_LIMIT_PCT)} {
  error "slvt cells are [format %.1f $slvt_pct]% of the tile, at most $::env(SLVT_LIMIT_PCT)%"
}
summarize $reports/7_1_eco_repair.txt

# only new and resized cells move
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

# wires of the nets whose pins changed or moved
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net])} {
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
puts "rerouting [dict size $changed] nets"

global_route -end_incremental -congestion_report_file $reports/7_1_eco_congestion.rpt

# The router can stop on a pin without access (DRT-1231) on a net that the
# edits left alone. That net loses its wires too, and routing starts again.
while 1 {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $reports/7_1_eco_drc.rpt \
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

write_db $::env(OUT_DB)
