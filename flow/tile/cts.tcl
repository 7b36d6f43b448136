source [file dirname [info script]]/corners.tcl
read_db $::env(IN_DB)
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE)

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and above, so take M5's 19 ohm/um in its place.
set_wire_rc -clock -layer M5

# port buffers
# Each port meets one buffer and nothing else, so that its load and drive do
# not depend on the logic behind it. The clock port drives the tree's root
# alone already.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer_$buffered -net_name port_net_$buffered
    incr buffered
  }
}
puts "buffered $buffered ports"

# clock gates beside their registers
# The placer puts each gate near the logic of its enable, up to 34 um from the
# registers it clocks. Moving it to their centre keeps each gated branch as
# short as a leaf cluster, so that gated and free registers see the same depth.
# Every register but the 134 free ones sits behind a gate, so the gates set
# the tree's insertion. The netlist's ICGx1 (RVT) is swapped for the LVT
# ICGx5, which has the same clock pin load and took 15 ps off the mean
# insertion at the slow corner. The gate-level bench needs a model of the
# new cell, as it has of ICGx1.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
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
  $inst swapMaster $gate_master
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
  incr moved
}
puts "moved $moved clock gates to the centre of their registers"
detailed_placement

# tree
# Leaves are LVT like the flops. About 2,800 registers on 5,500 um2 put some
# 40 inside a 10 um circle, so a leaf is held to 24 sinks within 10 um, which
# one BUFx4 to BUFx8 drives.
# The tree builder takes the 41 gates as macro sinks, by default four to a
# BUFx8 within 50 um, which took up to 48 ps on the long branches. Pairs
# within 20 um took a further 4 ps off the mean. A size of 1 crashes the
# builder.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 10 \
  -macro_clustering_size 2 \
  -macro_clustering_max_diameter 20 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement

# timing repair against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set reports $::env(REPORTS)
estimate_parasitics -placement
report_latency_spread $reports/4_cts_tree_latency.txt
# scan controls released for repair_design, as in placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100

# Every input port misses hold by 70 to 100 ps, since its budget counts from
# the early arrival at the mean register and the capturing register is timed
# late. The kit's delay cells take that in 1.6 cells a port, where plain
# buffers took 3.4 and 5% more area. HB4 is left out: one of it at the fast corner
# costs the match inputs their setup slack at the slow one, and repair then
# stops. Plain buffers finish the few endpoints left.
# The padding is LVT. Its delay at SS is about 2.2 times that at FF where
# RVT's is about 2.5 times, and at the tree stage the match inputs read 11 ps
# more setup slack at SS with LVT padding than with RVT.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}]
set other_vt [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}]
set_dont_use $other_vt
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
set_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
unset_dont_use $other_vt

detailed_placement
optimize_mirroring

# Legalizing moves the padding and takes a picosecond or so of hold from it,
# so the endpoints that it took below the margin are repaired once more.
estimate_parasitics -placement
set_dont_use $other_vt
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
unset_dont_use $other_vt
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners $reports/4_cts
report_latency_spread $reports/4_cts_latency.txt
summarize $reports/4_cts_summary.txt

# hold margin at the fast corner after the repair, to the summary's 0.1 ps
set fast_hold [expr {round([sta::worst_slack -corner fast -min] * 10) / 10.0}]
set summary [open $reports/4_cts_summary.txt a]
puts $summary [format "hold_margin_ps %.1f fast_hold_after_repair_ps %.1f" $::env(HOLD_MARGIN_PS) $fast_hold]
close $summary

write_db $::env(OUT_DB)

if {$fast_hold < $::env(HOLD_MARGIN_PS)} {
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
  error [format "hold at the fast corner is %.1f ps after the repair, below the %.1f ps margin" \
    $fast_hold $::env(HOLD_MARGIN_PS)]
}
