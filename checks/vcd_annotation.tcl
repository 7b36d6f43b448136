suppress_msg 1212
foreach lib $::env(ANNOTATION_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(ANNOTATION_EXTRA_LIBS)]} {
  foreach lib $::env(ANNOTATION_EXTRA_LIBS) {
    read_liberty $lib
  }
}
foreach netlist $::env(ANNOTATION_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(ANNOTATION_TOP)

# constraints and parasitics
set_cmd_units -time ps
if {[info exists ::env(ANNOTATION_SDC)]} {
  foreach sdc $::env(ANNOTATION_SDC) {
    read_sdc $sdc
  }
} else {
  create_clock -name clk -period $::env(ANNOTATION_PERIOD_PS) [get_ports clk]
}
if {[info exists ::env(ANNOTATION_SPEF)]} {
  foreach {path spef} $::env(ANNOTATION_SPEF) {
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
  report_parasitic_annotation
}

# activity
if {[info exists ::env(ANNOTATION_SAIF)]} {
  read_saif -scope $::env(ANNOTATION_SCOPE) $::env(ANNOTATION_SAIF)
  report_activity_annotation
} else {
  read_vcd -scope $::env(ANNOTATION_SCOPE) $::env(ANNOTATION_VCD)
  report_activity_annotation -report_annotated
}

# power by group, and the highest leaf instances
if {[info exists ::env(ANNOTATION_POWER)]} {
  report_power -format json -digits 6 > $::env(ANNOTATION_POWER).design.json
  report_power

  set scene [sta::cmd_scene]
  set powers {}
  foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    lappend powers [list [lindex [sta::instance_power $instance $scene] 3] [get_full_name $instance]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $powers] 0 9] {
    puts "HIGHEST [lindex $entry 1] [lindex $entry 0]"
  }
}
