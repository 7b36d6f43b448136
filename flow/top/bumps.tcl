# supply bump array
# One array at the given pitch, centered on the die with each pad inside it,
# VDD and VSS on alternating sites. Each bump is {net x y} in um.
proc bump_sites {die_width die_height pitch pad} {
  set columns [expr {int(floor(($die_width - $pad) / $pitch))}]
  set rows [expr {int(floor(($die_height - $pad) / $pitch))}]
  set x0 [expr {($die_width - $columns * $pitch) / 2}]
  set y0 [expr {($die_height - $rows * $pitch) / 2}]
  set bumps {}
  for {set row 0} {$row <= $rows} {incr row} {
    for {set column 0} {$column <= $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]]
    }
  }
  return $bumps
}

# every bump at least the pitch from every other, and each rail fed
proc check_bump_pitch {bumps pitch} {
  set closest ""
  foreach first $bumps {
    lassign $first net x y
    foreach second $bumps {
      if {$second eq $first} {
        continue
      }
      lassign $second other_net other_x other_y
      set distance [expr {hypot($other_x - $x, $other_y - $y)}]
      if {$closest eq "" || $distance < [lindex $closest 0]} {
        set closest [list $distance $first $second]
      }
    }
  }
  if {$closest eq ""} {
    error "fewer than two bumps"
  }
  lassign $closest distance first second
  if {$distance < $pitch - 1e-6} {
    error [format "bumps %s and %s stand %.1f um apart, closer than the %.1f um pitch" \
      [join $first ,] [join $second ,] $distance $pitch]
  }
  foreach net {VDD VSS} {
    if {[llength [lsearch -all -index 0 $bumps $net]] == 0} {
      error "no $net bump"
    }
  }
  return $distance
}
