# The end of an ECO stage on a router's log and report, which
# flow/common/eco_common.tcl reads as eco_route_clean does after its last
# pass: the stage stops on any marker, on a log without a count and on a
# report that disagrees with the log. The report is an excerpt of four
# markers that the tile's ECO router left on the clean rebuild.
source [file dirname [info script]]/../../../flow/common/eco_common.tcl
set log "\[INFO DRT-0199\]   Number of violations = $::env(CASE_COUNT)."
if {$::env(CASE_COUNT) eq "none"} {
  set log "\[INFO DRT-0198\] Complete detail routing."
}
lassign [eco_markers $log $::env(CASE_REPORT)] count nets
if {$count > 0} {
  error "$count router markers left, on [llength $nets] nets"
}
puts "no router marker"
