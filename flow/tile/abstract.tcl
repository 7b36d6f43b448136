# The tile's abstract for the top, the same at every stage of the tile.
#
# write_abstract_lef -bloat_occupied_layers obstructs each layer over the
# bounding box of the tile's shapes on it. That box grows as the tile is
# routed: in the build of c4ae6f3 the placed tile's obstructions ended at the
# core's east edge (x = 96.336 um) and the routed tile's 35 nm further, where
# wire ends of the tile's own routing stand. The top, placed and routed with
# the placed tile's abstract, could route in that strip over real shapes of
# the tile, and its repair stopped on the difference (TILE-LEF FAIL). Every
# obstruction is therefore widened to the whole cell, which covers no more
# pins (none lies beyond x = 96.336 um) and is the same for every stage.
proc write_tile_abstract {path} {
  write_abstract_lef -bloat_occupied_layers $path
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set size ""
  set in_obs 0
  set widened 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $line -> width height]} {
      set size [list $width $height]
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
      if {$size eq ""} {
        error "$path: an obstruction before the cell's SIZE"
      }
      set line "${indent}RECT  0 0 [lindex $size 0] [lindex $size 1] ;"
      incr widened
    }
    lappend out $line
  }
  if {$widened == 0} {
    error "$path: no obstruction to widen"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "abstract: $widened obstructions widened to the cell, $size um"
}
