# One detailed route pass of the grid repair, in a process of its own (see
# route_passes.py). It routes the nets without wires from their guides, with
# the stage's clock rules, keeps its marker report, and writes its database
# with a last line that says what is left:
#   route result: clean
#   route result: markers N nets M     (the nets named lose their wires)
#   route result: no access PIN net NET (that net loses its wires)
# A stop on a pin without access (DRT-1231) is not routed again in the same
# process: in the tile's second repair run that restart carried the stopped
# pass's 988 markers through 64 iterations and a further pass
# (runs/ir_eco_tile.rst), while the tile's first run routed clean.
source $::env(FLOW_COMMON)/eco_common.tcl
read_db $::env(IN_DB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set report $::env(DRC_REPORT)

puts "clock rules: [eco_clock_rules_from $::env(MIN_CLK_ROUTING_LAYER)] layer rules take the layer's spacing"
file delete -force $report
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $report \
    -droute_end_iter 64 \
    -verbose 1
} message]
set log [utl::teeStringEnd]

if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
    error $message
  }
  # the database holds the pass's input, since the router writes its
  # wires only at its end; the pins' nets lose their wires as well
  set results {}
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "the router names pin $pin, which the database does not hold"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend results "route result: no access $pin net [$net getName]"
  }
  write_db $::env(OUT_DB)
  puts [join $results "\n"]
  exit 0
}

lassign [eco_markers $log $report] count nets
set cleared 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
write_db $::env(OUT_DB)
if {$count == 0} {
  puts "route result: clean"
} else {
  puts "route result: markers $count nets $cleared"
}
