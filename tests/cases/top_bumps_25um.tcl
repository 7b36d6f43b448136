# the earlier plan: VDD every 50 um each way, VSS offset by 25 um in x and y
source [file join [file dirname [info script]] .. .. flow top bumps.tcl]

set die_width 438.048
set die_height 159.3
set pad 16.0

# the grid's own array passes first
set array [bump_sites $die_width $die_height 50.0 $pad]
puts "array: [llength $array] bumps, closest pair [check_bump_pitch $array 50.0] um"

set lattice 25.0
set columns [expr {int(floor(($die_width - $pad) / $lattice))}]
set rows [expr {int(floor(($die_height - $pad) / $lattice))}]
set x0 [expr {($die_width - $columns * $lattice) / 2}]
set y0 [expr {($die_height - $rows * $lattice) / 2}]
set bumps {}
for {set row 0} {$row <= $rows} {incr row} {
  for {set column 0} {$column <= $columns} {incr column} {
    if {$row % 2 != $column % 2} {
      continue
    }
    lappend bumps [list [expr {$row % 2 ? "VSS" : "VDD"}] \
      [expr {$x0 + $column * $lattice}] [expr {$y0 + $row * $lattice}]]
  }
}
puts "[llength [lsearch -all -index 0 $bumps VDD]] VDD and [llength [lsearch -all -index 0 $bumps VSS]] VSS bumps"
puts "closest pair [check_bump_pitch $bumps 50.0] um"
