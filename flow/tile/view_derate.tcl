source [file dirname [info script]]/corners.tcl

# write_timing_model leaves set_timing_derate out, so every arc of a view
# lacks the 5% on the tile's own clock and data paths (14 ps at SS on the
# setup arc of a match input). Each arc here gets the difference that the
# derates make, read from the timer with every port counted from an ideal
# clock edge at clk. The same reading without derates must give the view's
# own setup and hold values, else the view is left unwritten.

# clock, derates and loads of the view's constraints, every port at 0
set source [open $::env(VIEW_SDC)]
set sink [file tempfile constraints /tmp/view_derate.sdc]
foreach line [split [read $source] "\n"] {
  if {[regexp {^(create_clock|set_timing_derate|set_load) } $line]} {
    puts $sink $line
  }
}
close $source
puts $sink {set_propagated_clock [all_clocks]}
puts $sink {set_input_delay 0 -clock clk [all_inputs -no_clocks]}
puts $sink {set_output_delay 0 -clock clk [all_outputs]}
close $sink

read_db $::env(IN_DB)
read_constraints $constraints
file delete $constraints
read_spef $::env(SPEF)
set period [get_property [get_clocks clk] period]

# arcs of each port, with and without derates
proc port_arcs {period} {
  set arcs {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    foreach edge {rise fall} {
      set setup [get_property $port slack_max_$edge]
      set hold [get_property $port slack_min_$edge]
      if {[string is double -strict $setup]} {
        dict set arcs $name setup_rising $edge [expr {$period - $setup}]
      }
      if {[string is double -strict $hold]} {
        dict set arcs $name hold_rising $edge [expr {-$hold}]
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach edge {rise fall} {
      set setup [get_property $port slack_max_$edge]
      if {[string is double -strict $setup]} {
        dict set arcs [get_full_name $port] rising_edge $edge [expr {$period - $setup}]
      }
    }
  }
  return $arcs
}
set derated [port_arcs $period]
unset_timing_derate
set bare [port_arcs $period]

# the view, arc by arc
set handle [open $::env(OUT_LIB)]
set lines [split [read $handle] "\n"]
close $handle
set pin ""
set type ""
set edge ""
set shifted 0
set checked 0
set worst 0.0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    if {$type ni {setup_rising hold_rising rising_edge}} {
      set type ""
    }
  } elseif {$type eq ""} {
  } elseif {[regexp {^\s*(cell|rise|fall)_?(rise|fall|constraint)\w*\(} $line -> first second]} {
    set edge ""
    if {$first eq "cell"} {
      set edge $second
    } elseif {$second eq "constraint"} {
      set edge $first
    }
  } elseif {$edge ne "" && [string match {*values(*} $line]} {
    if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      error "$::env(OUT_LIB): values of $pin $type $edge not on one line"
    }
    if {![dict exists $derated $pin $type $edge]} {
      error "$::env(OUT_LIB): no reading for $pin $type $edge"
    }
    set delta [expr {[dict get $derated $pin $type $edge] - [dict get $bare $pin $type $edge]}]
    if {$type ne "rising_edge"} {
      set error [expr {abs($numbers - [dict get $bare $pin $type $edge])}]
      set worst [expr {max($worst, $error)}]
      if {$error > 0.5} {
        error [format "%s: %s %s %s reads %.2f without derates, the view %s" $::env(OUT_LIB) $pin $type $edge \
          [dict get $bare $pin $type $edge] $numbers]
      }
      incr checked
    }
    set values {}
    foreach number [split $numbers ","] {
      lappend values [format %.5f [expr {[string trim $number] + $delta}]]
    }
    set line "$head[join $values ,]$tail"
    set edge ""
    incr shifted
  }
  lappend out $line
}
if {$checked == 0} {
  error "$::env(OUT_LIB): no setup or hold arc found"
}
set handle [open $::env(OUT_LIB).tmp w]
puts -nonewline $handle [join $out "\n"]
close $handle
file rename -force $::env(OUT_LIB).tmp $::env(OUT_LIB)
puts [format "derates: %d arcs shifted, %d check arcs matched the view within %.2f ps" $shifted $checked $worst]
