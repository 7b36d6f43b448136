set_thread_count $::env(THREADS)

# liberty at the slow corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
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

proc open_stage {database sdc} {
  read_db $database
  read_constraints $sdc
  source $::env(SET_RC_TCL)
  source $::env(FASTROUTE_TCL)
}

# check_setup only warns, and passes an output without a delay, so any line
# it prints and any such output stops the stage
proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [string trim [utl::teeStringEnd]]

  write_sdc -no_timestamp $report.sdc
  set file [open $report.sdc]
  set written [read $file]
  close $file
  foreach port [get_ports -quiet [all_outputs]] {
    set name [get_full_name $port]
    foreach side {-max -min} {
      if {[string first "$side -add_delay \[get_ports {$name}\]" $written] < 0} {
        append messages "\noutput $name has no set_output_delay $side"
      }
    }
  }
  set messages [string trim $messages]

  set file [open $report w]
  puts $file $messages
  close $file
  if {$messages ne ""} {
    error "check_setup: [lindex [split $messages \n] 0], see $report"
  }
}

# every supply pin reaches the grid; check_power_grid stops the stage on an
# unconnected node
proc check_supplies {report_prefix} {
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file ${report_prefix}_$net.rpt
  }
}
