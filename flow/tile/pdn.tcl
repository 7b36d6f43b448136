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
# Each layer has a pair every 10.8 um, and a second set interleaved over the
# middle half of the core, where the ALU slots and the commit network draw
# most current. The pitch stays at 5.4 um there to leave M5 and M6 tracks to
# the commit network.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set pitch 10.8

proc middle_straps {extent offset pitch} {
  set first [expr {int(ceil(($extent / 4.0 - $offset) / $pitch))}]
  set start [expr {$offset + $first * $pitch}]
  set count [expr {int(floor((3.0 * $extent / 4.0 - $start) / $pitch)) + 1}]
  return [list $start $count]
}

set m5_offset 0.3
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $m5_offset
lassign [middle_straps $core_width [expr {$m5_offset + $pitch / 2}] $pitch] start count
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $start -number_of_straps $count

set m6_offset 0.513
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $m6_offset
lassign [middle_straps $core_height [expr {$m6_offset + $pitch / 2}] $pitch] start count
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $start -number_of_straps $count

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_supplies $::env(REPORTS)/2_2_pdn

write_db $::env(OUT_DB)
