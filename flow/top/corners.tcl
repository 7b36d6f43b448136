set_thread_count $::env(THREADS)

# liberty by corner, the tile's view with the kit's cells
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner_libs {slow LIBS_SS fast LIBS_FF}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([dict get $corner_libs $corner]) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner [dict get $::env(TILE_LIBS) $corner]
}

# a constraint that matches nothing stops the stage
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
      error "$sdc: $line"
    }
  }
}

# Once the tree is built the constraints count port budgets from the
# registers' mean clock arrival, so every later stage reads them so.
proc open_built {database sdc} {
  read_db $database
  set ::clock_tree_built 1
  read_constraints $sdc
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  source $::env(FASTROUTE_TCL)
}

proc report_corners {prefix} {
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_${corner}_setup.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_${corner}_hold.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
}

proc summarize {file} {
  set summary [open $file w]
  foreach corner $::env(CORNERS) {
    puts $summary [format "%s setup_wns_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts $summary [format "%s setup_tns_ps %.1f" $corner [sta::total_negative_slack -corner $corner -max]]
    puts $summary [format "%s hold_wns_ps %.1f" $corner [sta::worst_slack -corner $corner -min]]
    puts $summary [format "%s hold_tns_ps %.1f" $corner [sta::total_negative_slack -corner $corner -min]]
  }
  puts $summary [format "cell_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
  close $summary
}

# tile latency
# The tile's own report gives, by corner, the spread of its registers' clock
# arrivals behind its clk pin, in the form
#   slow registers 2826 latency_min_ps 216.3 latency_mean_ps 227.7 latency_max_ps 243.6 skew_ps 27.3
proc tile_latency {} {
  set latency {}
  foreach file $::env(TILE_LATENCY) {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[llength $line] < 10} {
        continue
      }
      set corner [lindex $line 0]
      foreach {key value} [lrange $line 1 end] {
        dict set latency $corner $key $value
      }
    }
    close $handle
  }
  return $latency
}

# A tile's latency at a corner for the slew at its clk pin: the report's
# ideal-edge figure, plus the difference to its figure at input_slew_ps scaled
# by the pin's slew at that corner. key is one of latency_min_ps,
# latency_mean_ps and latency_max_ps. A report without the slewed figures
# stops the stage.
proc pin_slew_ps {pin corner} {
  get_property $pin slew_max
  set vertex [lindex [$pin vertices] 0]
  set slew [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 3]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin] for $corner: $slew"
  }
  return $slew
}
proc tile_latency_at {latency corner pin key} {
  set tile [dict get $latency $corner]
  foreach needed [list $key slewed_$key input_slew_ps] {
    if {![dict exists $tile $needed]} {
      error "the tile's latency report for $corner has no $needed"
    }
  }
  set ideal [dict get $tile $key]
  set scale [expr {[pin_slew_ps $pin $corner] / [dict get $tile input_slew_ps]}]
  return [expr {$ideal + ([dict get $tile slewed_$key] - $ideal) * $scale}]
}

# clock arrival at each tile against the spine
# A tile's registers see the arrival at its clk pin plus its own tree. Each
# tile's mean is set against the mean of the top's own registers of clk, and
# the block's skew spans both. The result is a dict by corner of spine_mean,
# spine_min, spine_max, registers, block_min, block_max, and by tile of pin
# (arrival at the clk pin), mean and offset, all in ps.
proc clock_offsets {} {
  set latency [tile_latency]
  lassign [::clock_arrival::measure clk] name registers means
  set tile_pins {}
  foreach pin [get_pins u_stage*/clk] {
    dict set tile_pins [file dirname [get_full_name $pin]] $pin
  }
  set result {}
  foreach corner $::env(CORNERS) {
    set arrivals {}
    dict for {pin corners} $registers {
      lappend arrivals [expr {[dict get $corners $corner] * 1e12}]
    }
    set spine_mean [expr {[dict get $means $corner] * 1e12}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    dict set result $corner registers [llength $arrivals]
    dict set result $corner spine_mean $spine_mean
    dict set result $corner spine_min $low
    dict set result $corner spine_max $high
    dict for {stage pin} $tile_pins {
      set vertex [lindex [$pin vertices] 0]
      set arrival [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner] * 1e12}]
      set mean [expr {$arrival + [tile_latency_at $latency $corner $pin latency_mean_ps]}]
      dict set result $corner tiles $stage [dict create pin $arrival mean $mean offset [expr {$mean - $spine_mean}]]
      set low [expr {min($low, $arrival + [tile_latency_at $latency $corner $pin latency_min_ps])}]
      set high [expr {max($high, $arrival + [tile_latency_at $latency $corner $pin latency_max_ps])}]
    }
    dict set result $corner block_min $low
    dict set result $corner block_max $high
  }
  return $result
}

proc report_clock_offsets {file} {
  set report [open $file w]
  dict for {corner values} [clock_offsets] {
    dict with values {
      puts $report [format "%s spine registers %d latency_min_ps %.1f latency_mean_ps %.1f latency_max_ps %.1f skew_ps %.1f" \
        $corner $registers $spine_min $spine_mean $spine_max [expr {$spine_max - $spine_min}]]
      set worst 0.0
      foreach stage [lsort -dictionary [dict keys $tiles]] {
        set tile [dict get $tiles $stage]
        set offset [dict get $tile offset]
        set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
        puts $report [format "%s %s pin_ps %.1f tile_mean_ps %.1f offset_ps %+.1f" \
          $corner $stage [dict get $tile pin] [dict get $tile mean] $offset]
      }
      puts $report [format "%s worst_tile_offset_ps %+.1f block_skew_ps %.1f" $corner $worst [expr {$block_max - $block_min}]]
    }
  }
  close $report
}

# A new buffer in the clock stands a little east of the cell it feeds, by
# its place in the chain, so that legalization moves none of them far.
proc delay_location {inst count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu) + 0.54 * $count}] [expr {$y / double($dbu)}]]
}

# tile pin delay
# One round puts a buffer ahead of the driver of each tile whose clk pin is
# early by more than half a buffer's delay against the spine's mean less the
# tile's own latency. It returns the number of buffers added.
proc delay_tiles {} {
  set block [ord::get_db_block]
  set slow [dict get [clock_offsets] slow]
  set added 0
  dict for {stage tile} [dict get $slow tiles] {
    # the tile's offset is its pin's arrival plus its latency at the pin's slew
    if {[dict get $tile offset] >= -6.0} {
      continue
    }
    set driver clock_tile_driver_$stage
    set count [expr {[llength [get_cells -quiet clock_tile_delay*_$stage]] + 1}]
    set name clock_tile_delay${count}_$stage
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $driver/A] \
      -location [delay_location [$block findInst $driver] $count] \
      -buffer_name $name -net_name $name
    incr added
  }
  return $added
}

# match inputs
# The tile pads its match inputs for their minimum budget, which counts the
# top's port buffer, both levels' clock paths with their derates and the
# window of the tile's clock offset (doc/plan.rst, Timing budgets). Hold
# padding on the same nets at the top would be paid a second time at SS,
# where these paths have the least setup margin: in the build of 8220e03 a
# BUFx2 that the top's global-route repair put ahead of two tile pins
# (29.6 ps at SS) failed them flat by 15.7 and 14.9 ps. The top's hold repairs
# therefore leave alone the nets from the match input ports through their
# port buffers to the tile pins; flat timing and the top's sign-off read
# their hold.
proc match_input_nets {} {
  set nets {}
  foreach port [get_ports {mi_s*_hit[*] mi_s*_instr[*] mi_s*_data[*]}] {
    set net [get_nets -quiet [get_full_name $port]]
    for {set depth 0} {$depth < 4 && [llength $net] > 0} {incr depth} {
      lappend nets $net
      set next {}
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
          set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
      set net $next
    }
  }
  if {[llength $nets] == 0} {
    error "no match input nets found"
  }
  return $nets
}

# hold repair with the match input nets held
proc repair_hold_keeping_match_inputs {args} {
  set nets [match_input_nets]
  set_dont_touch $nets
  repair_timing -hold {*}$args
  unset_dont_touch $nets
}
