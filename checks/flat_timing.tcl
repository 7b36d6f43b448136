set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set tiles {u_stage0 u_stage1 u_stage2 u_stage3 u_stage4 u_stage5 u_stage6 u_stage7}
# each tile's mean clock against the spine's, earliest and latest, by corner
set offset_window_ps [dict get {ss {0.0 20.0} tt {-20.0 20.0} ff {-20.0 17.0}} $corner]
set failures {}

proc figure {name value} {
  puts [format "%-28s %s" $name $value]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# a warning while reading means a file or a constraint that does not fit
proc read_strict {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "$what: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      error "$what: $line"
    }
  }
}

proc input_hold {tile pin} {
  set slack ""
  set loads [[$pin net] connected_pin_iterator]
  while {[$loads has_next]} {
    set load [$loads next]
    if {![$load is_leaf] || ![$load is_load]} continue
    if {[string first "$tile/" [get_full_name $load]] != 0} continue
    set load_slack [get_property $load slack_min]
    if {$load_slack eq "INF"} continue
    if {$slack eq "" || $load_slack < $slack} {
      set slack $load_slack
    }
  }
  $loads finish
  return $slack
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

if {[catch {
  suppress_msg 1212
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }

  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_strict link {link_design -no_black_boxes mau_top}

  foreach tile $tiles {
    set cell [get_cells $tile]
    if {[get_property $cell ref_name] ne "mau_tile" || ![get_property $cell is_hierarchical]} {
      error "$tile is not a mau_tile netlist"
    }
  }
  if {[llength [get_cells -quiet -filter "ref_name == mau_tile" *]] != [llength $tiles]} {
    error "the top has not eight mau_tile copies"
  }

  # parasitics
  set annotated {}
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_strict "top spef" {read_spef $::env(FLAT_TOP_SPEF)}
    lappend annotated top
  } else {
    lappend failures "no parasitics for the top"
  }
  if {$::env(FLAT_TILE_SPEF) ne ""} {
    foreach tile $tiles {
      read_strict "tile spef" {read_spef -path $tile $::env(FLAT_TILE_SPEF)}
    }
    lappend annotated tile
  } else {
    lappend failures "no parasitics for the tile"
  }

  # The top's sign-off reads each tile as a macro, so its port budgets count
  # from the spine's registers alone. While the SDC is read, the helper that
  # it sources ranks the spine's registers only, and not the mean over every
  # register of the flat netlist, which the tiles' registers outnumber.
  rename ::source ::flat_source
  proc ::source {args} {
    set result [uplevel 1 [list ::flat_source {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl" && [info procs ::clock_arrival::latencies] ne ""} {
      if {[info procs ::clock_arrival::all_latencies] ne ""} {
        rename ::clock_arrival::all_latencies ""
      }
      rename ::clock_arrival::latencies ::clock_arrival::all_latencies
      proc ::clock_arrival::latencies {{skip {}}} {
        set spine {}
        dict for {clock pins} [all_latencies $skip] {
          dict for {pin corners} $pins {
            if {![regexp {^u_stage[0-7]/} [sta::get_full_name $pin]]} {
              dict set spine $clock $pin $corners
            }
          }
        }
        return $spine
      }
    }
    return $result
  }
  set ::clock_tree_built $::env(FLAT_TREE_BUILT)
  set sdc_failed [catch {read_strict sdc {read_sdc $::env(FLAT_SDC)}} sdc_message]
  rename ::source ""
  rename ::flat_source ::source
  if {[info procs ::clock_arrival::all_latencies] eq ""} {
    error "the SDC did not source the clock arrival helper, so the port reference is unknown"
  }
  rename ::clock_arrival::latencies ""
  rename ::clock_arrival::all_latencies ::clock_arrival::latencies
  if {$sdc_failed} {
    error $sdc_message
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  # The shift constraints hold scan_en at 1, and with it every clock gate's
  # SE, which scan_en drives; OpenSTA then passes no clock edge through the
  # gate, so that the registers behind the gates went untimed in shift (320
  # of the top's 3,776 registers had a clock; sign-off times them all). Here
  # the value 1 is set on the scan flops' SE pins alone.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -hierarchical -filter "name == SE" \
      -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"]]
  }

  puts "mode $mode, corner $corner"
  puts "top netlist $::env(FLAT_TOP_NETLIST)"
  puts "tile netlist $::env(FLAT_TILE_NETLIST)"
  puts "parasitics: [expr {[llength $annotated] ? [join $annotated ", "] : "none"}]"
  puts "clocks: [expr {$::clock_tree_built ? "propagated" : "ideal, no clock tree in the netlists"}]"

  # parasitic annotation
  # The tiles' port nets join at the hierarchical pin, where the top's part
  # ends and the tile's part begins, so that they count as annotated. A cell
  # output with no net (clock tree dummy loads, unused buffer outputs) is
  # listed as unannotated too and is counted apart, as it loads nothing.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set report [open $out/annotation.txt w]
  puts -nonewline $report $annotation
  close $report
  set counts {}
  set listed {unannotated {} partially {}}
  set kind ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count found]} {
      set kind [lindex $found 0]
      if {[dict exists $counts $kind]} {
        error "parasitic annotation: two counts of $found drivers"
      }
      dict set counts $kind $count
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend listed $kind $name
    } elseif {$kind eq "partially" && [regexp {^  \S+$} $line]} {
      continue
    } elseif {$line ne ""} {
      error "parasitic annotation: unparsed line \"$line\""
    }
  }
  foreach kind {unannotated partially} {
    if {![dict exists $counts $kind]} {
      error "parasitic annotation: no count of $kind drivers"
    }
    if {[dict get $counts $kind] != [llength [dict get $listed $kind]]} {
      error "parasitic annotation: [dict get $counts $kind] $kind drivers counted,\
        [llength [dict get $listed $kind]] listed"
    }
  }
  set unconnected 0
  set bare {}
  foreach name [dict get $listed unannotated] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      if {[llength [get_ports -quiet $name]] != 1} {
        error "parasitic annotation: no pin or port $name"
      }
      lappend bare $name
    } elseif {[$pin net] eq "NULL"} {
      incr unconnected
    } else {
      lappend bare $name
    }
  }
  set partial [dict get $listed partially]
  figure unannotated_drivers [format "%d on a net, %d outputs without a net" [llength $bare] $unconnected]
  figure partially_annotated [llength $partial]
  if {[llength $bare]} {
    lappend failures "parasitics: [llength $bare] drivers of a net without parasitics, first [lindex $bare 0]"
  }
  if {[llength $partial]} {
    lappend failures "parasitics: [llength $partial] drivers annotated in part, first [lindex $partial 0]"
  }

  # slack
  foreach {side label} {max setup min hold} {
    set wns [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    figure ${label}_wns_ps [ps $wns]
    figure ${label}_tns_ps [ps $tns]
    if {$wns < 0} {
      lappend failures "$label slack [ps $wns] ps"
    }
  }
  # the match interface alone, which the budgets of both levels split
  set match_ports [get_ports -quiet {mi_s* mo_s*}]
  if {[llength $match_ports]} {
    foreach {side label direction} {max setup from min hold from max setup to min hold to} {
      set paths [find_timing_paths -path_delay $side -$direction $match_ports -group_path_count 1]
      if {![llength $paths]} {
        lappend failures "no timed path $direction the match ports"
        continue
      }
      figure match_[expr {$direction eq "from" ? "input" : "output"}]_${label}_ps \
        [ps [sta::time_ui_sta [get_property [lindex $paths 0] slack]]]
    }
    report_checks -path_delay max -from [get_ports mi_s*] -group_path_count 3 \
      -format full_clock_expanded -digits 1 > $out/match_input_setup.txt
  }
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.txt
  foreach {side label} {max setup min hold} {
    report_checks -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end \
      -digits 1 > $out/${label}_failing.txt
  }

  # hold through every tile input: the worst slack at the pins inside the tile
  # that each input reaches
  set inputs [open $out/tile_input_hold.tsv w]
  foreach tile $tiles {
    set worst ""
    set worst_pin ""
    set failing 0
    set timed 0
    set pins [get_pins -filter "direction == input" $tile/*]
    foreach pin $pins {
      set name [get_full_name $pin]
      if {$name eq "$tile/clk"} continue
      set slack [input_hold $tile $pin]
      if {$slack eq ""} {
        puts $inputs "$name\tuntimed"
        continue
      }
      puts $inputs [format "%s\t%.1f" $name $slack]
      incr timed
      if {$slack < 0} {
        incr failing
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $name
      }
    }
    if {$worst eq ""} {
      error "$tile: no input reaches a timed pin"
    }
    # constant pins, as scan and test pins in func, are untimed
    figure "${tile}_input_hold_ps" [format "%.1f at %s, %d of %d timed inputs negative, %d untimed" \
      $worst $worst_pin $failing $timed [expr {[llength $pins] - 1 - $timed}]]
    if {$failing} {
      lappend failures "$tile: $failing inputs with negative hold"
    }
  }
  close $inputs

  # register clock arrivals, tiles against the spine's own flops
  if {!$::clock_tree_built} {
    lappend failures "no clock tree, so no clock arrival offsets"
  } else {
    set latencies [::clock_arrival::latencies]
    if {![dict exists $latencies clk]} {
      error "clk reaches no register"
    }
    set arrivals [open $out/arrivals.tsv w]
    set groups {}
    dict for {pin corners} [dict get $latencies clk] {
      set name [get_full_name $pin]
      set group spine
      regexp {^(u_stage[0-7])/} $name -> group
      set latency [expr {[lindex [dict values $corners] 0] * 1e12}]
      puts $arrivals [format "%s\t%s\t%.2f" $group $name $latency]
      dict lappend groups $group $latency
    }
    close $arrivals
    if {![dict exists $groups spine]} {
      error "no spine register on clk"
    }
    set spine [mean [dict get $groups spine]]
    figure spine_clock_mean_ps [format "%.1f over %d registers" $spine [llength [dict get $groups spine]]]
    foreach tile $tiles {
      if {![dict exists $groups $tile]} {
        error "no register of $tile on clk"
      }
      set offset [expr {[mean [dict get $groups $tile]] - $spine}]
      figure "${tile}_clock_offset_ps" [format "%+.1f over %d registers" $offset [llength [dict get $groups $tile]]]
      lassign $offset_window_ps earliest latest
      if {$offset < $earliest || $offset > $latest} {
        lappend failures [format "%s clock mean %+.1f ps from the spine's, outside %+.1f to %+.1f ps" \
          $tile $offset $earliest $latest]
      }
    }
    foreach key [array names ::clock_arrival::chosen clk,*] {
      set pin $::clock_arrival::chosen($key)
      set latency [expr {[lindex [dict values [dict get $latencies clk $pin]] 0] * 1e12}]
      figure port_reference [format "%s, %+.1f ps from the spine mean" [get_full_name $pin] [expr {$latency - $spine}]]
    }
  }
} message]} {
  lappend failures "cannot run: $message"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "fail: $failure"
  }
  puts "FLAT-TIMING $mode $corner: FAIL"
  flush stdout
  exit 1
}
puts "FLAT-TIMING $mode $corner: PASS"
