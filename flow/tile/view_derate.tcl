source [file dirname [info script]]/corners.tcl

# write_timing_model leaves set_timing_derate out, so every arc of a view
# lacks the 5% on the block's own clock and data paths (14 ps at SS on the
# setup arc of a tile match input). Each arc here gets the difference that
# the derates make, read from the timer with every port counted from an ideal
# edge of the arc's clock. The same reading without derates must give the
# view's own setup and hold values, else the view is left unwritten.

# views of the hard macros inside, at the same corner
set corner [lindex $::env(CORNERS) 0]
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# clocks, derates and loads of the view's constraints
set source [open $::env(VIEW_SDC)]
set sink [file tempfile constraints /tmp/view_derate.sdc]
foreach line [split [read $source] "\n"] {
  if {[regexp {^(create_clock|set_timing_derate|set_load) } $line]} {
    puts $sink $line
  }
}
close $source
puts $sink {set_propagated_clock [all_clocks]}
close $sink

read_db $::env(IN_DB)
read_constraints $constraints
file delete $constraints
read_spef $::env(SPEF)

# the slews that views.tcl wrote the view with, if any
if {[info exists ::env(VIEW_CLOCK_SLEW_PS)]} {
  set_input_transition $::env(VIEW_INPUT_SLEW_PS) [all_inputs]
  set_input_transition $::env(VIEW_CLOCK_SLEW_PS) [get_ports clk]
}

# A macro's view carries its own derates, so its cells are held at 1.0 and
# only the block's own cells and nets are derated.
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      set macros [concat $macros [get_cells -quiet -filter "ref_name == [$master getName]" *]]
    }
  }
}
if {[llength $macros] > 0} {
  set_timing_derate -early -cell_delay 1.0 $macros
  set_timing_derate -late -cell_delay 1.0 $macros
}

# The model times a port against each clock that captures or launches at
# it, never across clocks, so the clocks are read one at a time and kept
# asynchronous to each other.
set clocks [all_clocks]
set clock_ports {}
foreach clock $clocks {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
if {[llength $clocks] > 1} {
  set groups {}
  foreach clock $clocks {
    lappend groups -group $clock
  }
  set_clock_groups -asynchronous {*}$groups
}

# arcs of each port and clock
proc port_arcs {clocks inputs} {
  set arcs {}
  foreach clock $clocks {
    set related [get_full_name [lindex [get_property $clock sources] 0]]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock [all_outputs]
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {[string is double -strict $setup]} {
          dict set arcs $name $related setup_rising $edge [expr {$period - $setup}]
        }
        if {[string is double -strict $hold]} {
          dict set arcs $name $related hold_rising $edge [expr {-$hold}]
        }
      }
    }
    foreach port [get_ports -filter "direction == output"] {
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        if {[string is double -strict $setup]} {
          dict set arcs [get_full_name $port] $related rising_edge $edge [expr {$period - $setup}]
        }
        # with a zero output delay the hold slack is the early arrival
        set hold [get_property $port slack_min_$edge]
        if {[string is double -strict $hold]} {
          dict set arcs [get_full_name $port] $related rising_edge_early $edge $hold
        }
      }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock [all_outputs]
  }
  return $arcs
}
set derated [port_arcs $clocks $data_inputs]
unset_timing_derate
set bare [port_arcs $clocks $data_inputs]

# A Liberty arc has one table for the early and the late delay, and the
# next level's hold check reads the same clock-to-output as its setup check.
# Given the late reading, the fast view let the top read the hold of a
# tile output about twice the derate too well: in a make signoff run of
# f167f40 the top's sign-off read its func FF hold at +13 ps or more, and
# flat timing failed it at core_rdata[27] by -6.7 ps (launched at
# u_stage3/cfg_rdata[27], clock-to-output 181 ps with the early derate). The
# fast view serves the top's hold, and its setup has some 150 ps to spare,
# so its output arcs take the early reading (the derated earliest arrival
# at the pin); the slow and typical views keep the late one.
set early_outputs [expr {$corner eq "fast"}]

# the view, arc by arc
set handle [open $::env(OUT_LIB)]
set lines [split [read $handle] "\n"]
close $handle
set pin ""
set related ""
set type ""
set edge ""
set shifted 0
set checked 0
set worst 0.0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {related_pin : "(.*)";} $line -> related]} {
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
    if {![dict exists $derated $pin $related $type $edge]} {
      error "$::env(OUT_LIB): no reading for $pin $related $type $edge"
    }
    set delta [expr {[dict get $derated $pin $related $type $edge] - [dict get $bare $pin $related $type $edge]}]
    if {$type eq "rising_edge" && $early_outputs} {
      if {![dict exists $derated $pin $related rising_edge_early $edge]} {
        error "$::env(OUT_LIB): no early reading for $pin $related $edge"
      }
      set delta [expr {[dict get $derated $pin $related rising_edge_early $edge] - [dict get $bare $pin $related $type $edge]}]
    }
    if {$type ne "rising_edge"} {
      set error [expr {abs($numbers - [dict get $bare $pin $related $type $edge])}]
      set worst [expr {max($worst, $error)}]
      if {$error > 0.5} {
        error [format "%s: %s %s %s %s reads %.2f without derates, the view %s" $::env(OUT_LIB) $pin $related $type $edge \
          [dict get $bare $pin $related $type $edge] $numbers]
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
puts [format "derates: %d arcs shifted, %d check arcs matched the view within %.2f ps, %d macros held at 1.0, output arcs %s" \
  $shifted $checked $worst [llength $macros] [expr {$early_outputs ? "early" : "late"}]]
