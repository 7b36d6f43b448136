set_thread_count $::env(THREADS)

# liberty by corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner_libs {slow LIBS_SS typical LIBS_TT fast LIBS_FF}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([dict get $corner_libs $corner]) {
    read_liberty -corner $corner $lib
  }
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

# After the tree the SDC counts port budgets from the registers' mean clock
# arrival, so every stage from here on reads it with the tree marked built.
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
  report_clock_skew > ${prefix}_skew.txt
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

# The spread of register clock arrivals at each corner. report_clock_skew
# counts the clock gates' own clock pins, which sit a gated branch earlier.
proc report_latency_spread {file} {
  set report [open $file w]
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict for {corner seconds} $corners {
      dict lappend arrivals $corner [expr {$seconds * 1e12}]
    }
  }
  dict for {corner values} $arrivals {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%s registers %d latency_min_ps %.1f latency_mean_ps %.1f latency_max_ps %.1f skew_ps %.1f" \
      $corner [llength $values] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  close $report
}
