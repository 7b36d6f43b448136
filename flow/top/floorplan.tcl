source $::env(FLOW_COMMON)/open.tcl

# netlist, with the tile's abstract
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_master [$db findMaster mau_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# die from the tile's size
# Four columns of two tiles, with channels between the columns and a west
# margin that carries the nets of the first column's west pins. Each row of
# tiles stands a strip of port buffers and a keep-out away from its die edge.
set row_height 0.27
set channel $::env(CHANNEL_UM)
set west_margin $::env(WEST_MARGIN_UM)
set east_margin $::env(EAST_MARGIN_UM)
set spine_height $::env(SPINE_UM)
set keepout $::env(KEEPOUT_UM)
set strip [expr {$::env(STRIP_ROWS) * $row_height}]

# The core stands one row inside the die's north and south edges, so that the
# outer rails and their vias stay inside the die.
set x_grid 0.432
set core_margin $row_height
set die_width [expr {ceil(($west_margin + 4 * $tile_width + 3 * $channel + $east_margin) / $x_grid) * $x_grid}]
set die_height [expr {ceil((2 * ($core_margin + $strip + $keepout + $tile_height) + $spine_height) / $row_height) * $row_height}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS_TCL)

# tiles
# Stage k stands in column k/2. Odd stages form the south row, placed R0 with
# the match edge facing the die's south edge. Even stages form the north row,
# mirrored (MX) so that their match edge faces north. Both rows keep the header
# inputs on the west. place_macro snaps each origin to the tracks of the
# tile's pin layers.
set south_y [expr {$core_margin + $strip + $keepout}]
set north_y [expr {$die_height - $core_margin - $strip - $keepout - $tile_height}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mau_tile"} {
    continue
  }
  if {![regexp {^u_stage(\d+)$} [$inst getName] -> stage]} {
    error "tile instance [$inst getName] is not named u_stage<k>"
  }
  set column [expr {$stage / 2}]
  set x [expr {$west_margin + $column * ($tile_width + $channel)}]
  if {$stage % 2} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
  lappend tiles $inst
}
if {[llength $tiles] != 8} {
  error "found [llength $tiles] tiles, expected 8"
}

# rows
# Cells stand only in the spine and in the two strips of port buffers. Rows
# over the tiles, the channels and the keep-outs are removed, so the channels
# carry routing alone.
set south_top [expr {$south_y + $tile_height}]
set spine_low [expr {ceil(($south_top + $keepout) / $row_height) * $row_height}]
set spine_high [expr {floor(($die_height - $south_top - $keepout) / $row_height) * $row_height}]
set strip_high [expr {$core_margin + $strip}]
set strip_low [expr {$die_height - $core_margin - $strip}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  set in_spine [expr {$low >= $spine_low - 1e-6 && $high <= $spine_high + 1e-6}]
  set in_strip [expr {$high <= $strip_high + 1e-6 || $low >= $strip_low - 1e-6}]
  if {!$in_spine && !$in_strip} {
    odb::dbRow_destroy $row
  }
}

# well taps
source $::env(TAPCELL_TCL)

set report [open $::env(REPORTS)/2_1_floorplan.txt w]
puts $report [format "tile_um %.3f %.3f" $tile_width $tile_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "spine_rows_um %.3f %.3f" $spine_low $spine_high]
puts $report [format "strip_um %.3f" $strip]
foreach inst $tiles {
  lassign [$inst getLocation] x y
  puts $report [format "%s %s %.3f %.3f" [$inst getName] [$inst getOrient] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

write_db $::env(OUT_DB)
