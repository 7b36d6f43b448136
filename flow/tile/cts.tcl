source [file dirname [info script]]/corners.tcl
read_db $::env(IN_DB)
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE)

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and above, so take M5's 19 ohm/um in its place.
set_wire_rc -clock -layer M5

# clock gates beside their registers
# The placer puts each gate near the logic of its enable, up to 40 um from the
# registers it clocks. Moving it to their centre keeps each gated branch as
# short as a leaf cluster, so that gated and free registers see the same depth.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
  incr moved
}
puts "moved $moved clock gates to the centre of their registers"
detailed_placement

# tree
# Leaves are LVT like the flops. About 2,800 registers over 95 x 58 um give
# some 24 per 10 um cluster, so one BUFx4 to BUFx8 drives each leaf.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 10 \
  -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement

set reports $::env(REPORTS)
estimate_parasitics -placement
report_clock_skew > $reports/4_cts_tree_skew.txt
report_clock_latency > $reports/4_cts_tree_latency.txt
summarize $reports/4_cts_tree_summary.txt

# timing repair against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners $reports/4_cts
report_clock_latency > $reports/4_cts_latency.txt
summarize $reports/4_cts_summary.txt

write_db $::env(OUT_DB)
