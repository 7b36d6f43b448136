source $::env(FLOW_COMMON)/open.tcl
read_db $::env(IN_DB)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the tile's supply pins are its M6 straps, which the top joins from M7
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
# Each layer has a VDD and VSS pair every 5.4 um, as two sets at a 10.8 um
# pitch. The first pass had the second set only over the middle half of the
# core, and its static drop (2.0% against the 0.8% share) peaked at the
# north-east corner, where the M1 and M2 rails ran about 8 um from the last
# M5 strap. The rails carry the current between M5 straps, so each M5 strap
# stands at most 5.4 um from the next, and a last pair stands at the east
# edge where the pitch leaves more than 1.5 um of rail without one.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set pitch 10.8
set half [expr {$pitch / 2}]

proc strap_sets {layer width spacing offset extent} {
  set pair [expr {2 * $width + $spacing}]
  add_pdn_stripe -grid tile -layer $layer -width $width -spacing $spacing -pitch $::pitch -offset $offset
  add_pdn_stripe -grid tile -layer $layer -width $width -spacing $spacing -pitch $::pitch \
    -offset [expr {$offset + $::half}]
  set last [expr {$offset + floor(($extent - $offset - $pair) / $::half) * $::half}]
  set edge [expr {$extent - $pair - 0.2}]
  if {$edge - ($last + $pair) > 1.5} {
    add_pdn_stripe -grid tile -layer $layer -width $width -spacing $spacing -pitch $::pitch \
      -offset $edge -number_of_straps 1 -snap_to_grid
    puts [format "%s: edge pair at %.3f um, %.3f um past the last at %.3f um" $layer $edge [expr {$edge - $last}] $last]
  }
}

strap_sets M5 0.12 0.072 0.3 $core_width
strap_sets M6 0.288 0.096 0.513 $core_height

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_supplies $::env(REPORTS)/2_2_pdn

write_db $::env(OUT_DB)
