source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/eco_common.tcl
open_built $::env(IN_DB) $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)
set block [ord::get_db_block]

foreach {corner spef} $::env(SPEF_FILES) {
  read_spef -corner $corner $spef
}
summarize $reports/7_1_eco_before.txt

remove_fillers
# clock double spacing from the clock's own layers up (flow/common/eco_common.tcl)
puts "clock rules: [eco_clock_rules_from $::env(MIN_CLK_ROUTING_LAYER)] layer rules take the layer's spacing"
global_route -start_incremental

set snapshot [eco_snapshot]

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

# load split
# Where the slew stays near the limit after upsizing, the net's wire sets
# it: on the second ECO round a BUFx10 drove 69 gate inputs at 331.9 ps at
# the fast corner in sign-off, whose extraction reads a little above the
# flow's. Each signal net with a load pin over SLEW_SPLIT_PS gets a buffer
# of its driver's threshold voltage at the centre of the loads farther from
# the driver than the median, which then take their signal from it.
proc split_slew_nets {threshold} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chosen {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 9} {
      continue
    }
    set driver ""
    set loads {}
    set worst 0.0
    set clocked 0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {[get_property $pin is_clock]} {
        set clocked 1
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lappend loads $iterm
    }
    if {$driver ne "" && !$clocked && $worst > $threshold} {
      lappend chosen [list $net $driver $loads $worst]
    }
  }
  set count 0
  foreach entry $chosen {
    lassign $entry net driver loads worst
    puts [format "slew: %s %.1f ps" [$net getName] $worst]
    split_far_loads $net $driver $loads
    incr count
  }
  return $count
}

# The loads of a net farther from its driver than the median take their
# signal from a new buffer, of the driver's threshold voltage, at their
# centre. The buffer's nets have no parasitics until they are routed, so the
# sizing below cannot judge it, and a split of more than 24 loads takes a
# BUFx12f: on the ECO of 9056cce a BUFx6f took 70 loads of 54.9 fF at
# 68.2 ps, and that path read -46.4 ps of setup once routed.
set splits 0
proc split_far_loads {net driver loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$driver getInst] getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach load $loads {
    set box [[$load getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $load $x $y]
  }
  set ranked [lsort -real -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set pins {}
  set sx 0.0
  set sy 0.0
  foreach item $far {
    lassign $item distance load x y
    lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set vt R
  regexp {_ASAP7_75t_(\w+)$} [[[$driver getInst] getMaster] getName] -> vt
  set location [list [expr {$sx / [llength $far] / $dbu}] [expr {$sy / [llength $far] / $dbu}]]
  puts [format "split: %s, %d of %d loads to eco_split_%d at %.1f %.1f" [$net getName] \
    [llength $far] [llength $loads] $::splits {*}$location]
  set size [expr {[llength $far] > 24 ? "BUFx12f" : "BUFx6f"}]
  insert_buffer -buffer_cell ${size}_ASAP7_75t_$vt -load_pins $pins -location $location \
    -buffer_name eco_split_$::splits -net_name eco_split_net_$::splits
  incr ::splits
}
puts "slew: [split_slew_nets $::env(SLEW_SPLIT_PS)] nets split"

# long wires on failing paths
# The ECO of 9dbc2ee left a configuration word's BUFx10 net of 70 loads
# with 88.7 ps of wire to one far load, and the path behind it at -27.7 ps
# of setup, under the slew that the split above looks for. Each net of
# nine loads or more with over WIRE_SPLIT_PS of wire on a path that fails
# setup at SS has its far loads split off in the same way.
proc split_path_wires {threshold} {
  set chosen {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
      -endpoint_path_count 1 -slack_max 0] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input"} {
        lassign $previous from from_arrival
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[get_property $from direction] eq "output" && $arrival - $from_arrival > $threshold
            && [llength [$net getITerms]] >= 10} {
          dict set chosen [$net getName] [list $net [sta::sta_to_db_pin $from] [expr {$arrival - $from_arrival}]]
        }
      }
      set previous [list $pin $arrival]
    }
  }
  dict for {name entry} $chosen {
    lassign $entry net driver wire
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    puts [format "wire: %s %.1f ps of wire on a failing path" $name $wire]
    split_far_loads $net $driver $loads
  }
  return [dict size $chosen]
}
puts "wire: [split_path_wires $::env(WIRE_SPLIT_PS)] nets split"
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

# hold, by a delay cell ahead of each endpoint (flow/common/eco_common.tcl)
puts "hold: [eco_delay_hold_endpoints $::env(HOLD_MARGIN_PS) eco_hold 0] delay cells"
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

# only new and resized cells move, and the nets whose pins changed or moved
# are routed again
eco_legalize $snapshot
puts "rerouting [eco_clear_changed $snapshot] nets"

global_route -end_incremental -congestion_report_file $reports/7_1_eco_congestion.rpt
eco_route_clean $reports/7_1_eco_drc.rpt 2

write_db $::env(OUT_DB)
