set_thread_count $::env(THREADS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Each port is classed by the mode's constraints: clock, timed when some
# constrained path starts or ends on it, untimed otherwise (a port held by
# case analysis, or one without a load). Supply ports come from the database.
set block [ord::get_db_block]
set report [open $::env(OUT) w]
puts $report "# port direction class, from $::env(SDC_FILE) on $::env(IN_DB)"
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $ports]] {
  set port [dict get $ports $name]
  set direction [get_property $port direction]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
    set class supply
  } elseif {$name in $clock_ports} {
    set class clock
  } else {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set class [expr {[llength [find_timing_paths $side $port -path_delay min_max]] ? "timed" : "untimed"}]
  }
  puts $report "$name $direction $class"
}
close $report
