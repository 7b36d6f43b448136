set_thread_count $::env(THREADS)

# one corner a session: the kit's cells and the tile's own view at that corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(TILE_LIB)

read_db $::env(IN_DB)
set ::clock_tree_built 1

# a constraint that matches nothing stops the session
utl::teeStringBegin
read_sdc $::env(VIEW_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
    error "$::env(VIEW_SDC): $line"
  }
}

source $::env(SET_RC_TCL)
read_spef $::env(SPEF)

# the eight tiles are timed through the view read above
if {[llength [get_lib_cells -quiet */mau_tile]] != 1} {
  error "no timing view of mau_tile in $::env(TILE_LIB)"
}
set tiles [get_cells -quiet -filter "ref_name == mau_tile" *]
if {[llength $tiles] != 8} {
  error "found [llength $tiles] mau_tile instances, not 8"
}

write_timing_model -library_name $::env(DESIGN_TOP)_$::env(CORNER) -cell_name $::env(DESIGN_TOP) $::env(OUT_LIB)

if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}

# clock arrivals at the top's own registers and at the tile clk pins
# The model's clock tree path arcs take the tile clk pins as sinks, without
# the tiles' own insertion delay, so the integration notes quote these.
set report [open $::env(REPORTS)/mau_top_$::env(CORNER)_clock.txt w]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set values {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      lappend values [expr {$seconds * 1e12}]
    }
  }
  set values [lsort -real $values]
  puts $report [format "%s %s registers %d latency_min_ps %.1f latency_mean_ps %.1f latency_max_ps %.1f" \
    $::env(CORNER) $clock [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [lindex $values end]]
}
foreach pin [get_pins u_stage*/clk] {
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
  puts $report [format "%s clk %s pin_ps %.1f" $::env(CORNER) [get_full_name $pin] [expr {[lindex $arrival 1] * 1e12}]]
}
close $report
