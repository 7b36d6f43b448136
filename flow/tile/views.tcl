source [file dirname [info script]]/corners.tcl
open_built $::env(IN_DB) $::env(VIEW_SDC)
read_spef $::env(SPEF)

# one corner a session, since with several loaded every view takes the slow
# clock-to-output
set corner [lindex $::env(CORNERS) 0]

# The top drives each tile's clk pin from a buffer of its clock line and each
# input from a port buffer, never by an ideal edge. Where the caller gives the
# slews that the top delivers, the view is written with them: written with an
# ideal edge, the tile's tree started about 7 ps early at SS, so that the top's
# sign-off read the match inputs' setup 8.5 to 9.7 ps worse than flat timing
# and their hold as much better. The latency reports below keep the ideal
# edge, which the top's tree reads with its own slews.
proc view_slews {} {
  if {[info exists ::env(VIEW_CLOCK_SLEW_PS)]} {
    set_input_transition $::env(VIEW_INPUT_SLEW_PS) [all_inputs]
    set_input_transition $::env(VIEW_CLOCK_SLEW_PS) [get_ports clk]
    puts "view slews: clk $::env(VIEW_CLOCK_SLEW_PS) ps, inputs $::env(VIEW_INPUT_SLEW_PS) ps"
  }
}
view_slews
write_timing_model -library_name mau_tile_$corner -cell_name $::env(DESIGN_TOP) $::env(OUT_LIB)
set_input_transition 0 [all_inputs]

if {[info exists ::env(OUT_LEF)]} {
  source [file dirname [info script]]/abstract.tcl
  write_tile_abstract $::env(OUT_LEF)
}

# clock pin slew, which the specification holds to 60 ps at the typical corner
set worst 0.0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
set report [open $::env(REPORTS)/6_views_${corner}_clock.txt w]
puts $report [format "%s clock_pin_slew_max_ps %.1f" $corner $worst]
close $report
report_latency_spread $::env(REPORTS)/6_views_${corner}_latency.txt

# The same spread with a slew at the clk port. The views and the report
# above take an ideal edge at the port, but the top drives each tile's clk
# pin from a buffer of its clock line; the top scales the difference of the
# two means by the slew that it reads at each tile's pin. In the top's second
# run flat timing read the tiles' registers 9 to 10 ps later against the
# spine than the top's own estimate from the ideal-edge report.
set input_slew_ps 40.0
set_input_transition $input_slew_ps [get_ports clk]
set slewed {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  dict for {name seconds} $corners {
    lappend slewed [expr {$seconds * 1e12}]
  }
}
if {[llength $slewed] == 0} {
  error "no register clock arrivals with the port slew"
}
set slewed [lsort -real $slewed]
set report [open $::env(REPORTS)/6_views_${corner}_latency.txt a]
puts $report [format "%s input_slew_ps %.1f slewed_registers %d slewed_latency_min_ps %.1f slewed_latency_mean_ps %.1f slewed_latency_max_ps %.1f" \
  $corner $input_slew_ps [llength $slewed] [lindex $slewed 0] [expr {[tcl::mathop::+ {*}$slewed] / [llength $slewed]}] \
  [lindex $slewed end]]
close $report
