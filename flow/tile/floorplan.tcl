source $::env(FLOW_COMMON)/open.tcl

# netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints $::env(SDC_FILE)

# core from the synthesized cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_target [expr {$cell_area / $::env(CORE_UTILIZATION)}]

# the width is a whole number of sites and M5 tracks (0.432 um), the height of
# rows and M4 tracks (2.16 um), so that the tile drops onto the top's grid
set x_grid 0.432
set y_grid 2.16
set core_width [expr {round(sqrt($core_target * $::env(CORE_ASPECT_RATIO)) / $x_grid) * $x_grid}]
set core_height [expr {round($core_target / $core_width / $y_grid) * $y_grid}]
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS_TCL)

# well taps
source $::env(TAPCELL_TCL)

set report [open $::env(REPORTS)/2_floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $report

write_db $::env(OUT_DB)
