source [file dirname [info script]]/corners.tcl
open_built $::env(IN_DB) $::env(VIEW_SDC)
read_spef $::env(SPEF)

# one corner a session, since with several loaded every view takes the slow
# clock-to-output
set corner [lindex $::env(CORNERS) 0]
write_timing_model -library_name mau_tile_$corner -cell_name $::env(DESIGN_TOP) $::env(OUT_LIB)

if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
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
