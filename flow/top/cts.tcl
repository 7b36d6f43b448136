source [file dirname [info script]]/corners.tcl
read_db $::env(IN_DB)
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and above, so take M5's 19 ohm/um in its place.
set_wire_rc -clock -layer M5

# tiles off the register tree
# The tree builder would put the tiles on one macro tree balanced against
# the view's worst internal latency, with long unbuffered wires. Their clk
# pins get a line of their own below, once the registers' tree is known.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend tiles $inst
  }
}

# register trees of clk and cfg_clk
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 10 \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# branch drivers among their loads
# The builder places its branch buffers on its H-tree's geometry, not at
# their loads. In the spine, a strip some 30 um wide, that left
# clkbuf_1_0_1_clk_regs (BUFx16f) at x = 123 um driving 26 leaves from
# x = 10 to 145 um: 85.5 ps of wire at FF to its far end, where the input
# bank's registers sat, and sign-off of 502bec1 read port skew at
# u_hop0.out_valid at 58.8 ps against 47.15 ps (runs/top_repair_gate.rst).
# Each clock net of at least 4 loads whose driver stands more than 20 um
# from the median of its loads' places has its driver moved there; in a
# trial on the same placement the latest register came from +70.7 to
# +29.9 ps after the mean at FF at the global route
# (runs/top_register_tree.rst).
proc centre_branch_drivers {} {
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {$driver eq "" || [llength $xs] < 4 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) <= 20 * $::dbu} {
      continue
    }
    puts [format "branch driver: %s (%s, %d loads from x = %.1f to %.1f um) from x = %.1f to %.1f um" \
      [$driver getName] [$net getName] [llength $xs] [expr {[lindex $xs 0] / double($::dbu)}] \
      [expr {[lindex $xs end] / double($::dbu)}] [expr {$driver_x / double($::dbu)}] [expr {$x / double($::dbu)}]]
    $driver setLocation $x $y
    incr moved
  }
  puts "branch drivers moved: $moved"
}
centre_branch_drivers
detailed_placement

# clock pin slew
# The second whole run read up to 71.8 ps of slew at TT on 8 of 3,870
# register clock pins, against 60 ps. Each tree buffer that drives a
# register clock pin over CLOCK_PIN_SLEW_PS at the slow corner takes the next
# size of the tree's list, a round at a time, before the leaves are balanced.
# The clean build's loop printed 83.1 ps in each of its three rounds, though
# it resized the same four drivers twice: the delays are now computed afresh
# before each reading, and the reading after the last round is printed too.
set tree_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc clock_pin_slews {limit} {
  estimate_parasitics -placement
  sta::delays_invalid
  set drivers {}
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    # the tiles' clk pins, once the tile line is built, are the line's
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  return [list $worst $worst_pin [dict keys $drivers]]
}
for {set round 0} {$round < 4} {incr round} {
  lassign [clock_pin_slews $::env(CLOCK_PIN_SLEW_PS)] worst worst_pin driver_names
  set drivers {}
  foreach name $driver_names {
    dict set drivers $name 1
  }
  puts [format "clock pin slew round %d: worst %.1f ps at %s, %d drivers over %s ps" $round $worst $worst_pin \
    [dict size $drivers] $::env(CLOCK_PIN_SLEW_PS)]
  set resized 0
  foreach name [dict keys $drivers] {
    set master [get_property [get_cells $name] ref_name]
    set index [lsearch -exact $tree_sizes $master]
    if {$index < 0 || $index == [llength $tree_sizes] - 1} {
      puts "clock pin slew: left $name ($master), for a sibling driver below"
      continue
    }
    set larger [lindex $tree_sizes [expr {$index + 1}]]
    puts "clock pin slew: $name $master to $larger"
    replace_cell [get_cells $name] [lindex [get_lib_cells */$larger] 0]
    incr resized
  }
  if {$resized == 0} {
    break
  }
  detailed_placement
}

# leaf balance
# The builder balances the gated banks to within a few ps, but leaves the
# free registers' leaves, spread along the whole spine, up to 80 ps apart.
# Each leaf whose registers' mean arrival is early against the spine's mean
# gets buffers ahead of its driver, one a round, until it is within half a
# buffer's delay of it. Padding to the latest leaf instead took 1,500
# buffers. Each new buffer stands a little east of the last, so that
# legalization moves none of them far.
proc leaf_arrivals {} {
  lassign [::clock_arrival::measure clk] name registers means
  set leaves {}
  dict for {pin corners} $registers {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [expr {[dict get $corners slow] * 1e12}]
  }
  return [list [dict map {driver values} $leaves {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}] \
    [expr {[dict get $means slow] * 1e12}]]
}

# Leaves late against the spine's mean by more than 12 ps take the next size
# of the tree's list first, a round at a time: in a trial of this stage the
# error collector's leaf (a BUFx8) sat 40 ps after the mean at SS, where
# padding cannot reach it.
set promoted {}
proc late_leaves {} {
  global tree_sizes promoted
  estimate_parasitics -placement
  for {set round 0} {$round < 3} {incr round} {
    lassign [leaf_arrivals] leaves target
    set resized 0
    dict for {driver mean} $leaves {
      set master [get_property [get_cells $driver] ref_name]
      set index [lsearch -exact $tree_sizes $master]
      if {$mean <= $target + 12.0 || ![string match BUF* $master]} {
        continue
      }
      if {$index < 0 || $index == [llength $tree_sizes] - 1} {
        # A late leaf at the largest size is fed from its parent's input
        # instead, a level up; the padding below then brings it back. In the
        # trial, clkbuf_leaf_11 (BUFx16f) sat 38 to 43 ps after the mean at SS
        # with all its registers, among them u_hop4.out_valid on a port path.
        if {[dict exists $promoted $driver]} {
          continue
        }
        dict set promoted $driver 1
        set inst [sta::sta_to_db_inst [get_cells $driver]]
        set parent ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set parent [$iterm getInst]
          }
        }
        if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
          puts [format "late leaf: left %s %s (%+.1f ps), its parent is no buffer" $driver $master [expr {$mean - $target}]]
          continue
        }
        set feed [[$parent findITerm A] getNet]
        set old_net [[$inst findITerm A] getNet]
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $feed
        # a parent left without loads goes, with its net
        if {[llength [$old_net getITerms]] == 1} {
          puts "late leaf: removed [$parent getName], left without loads"
          odb::dbInst_destroy $parent
          odb::dbNet_destroy $old_net
        }
        puts [format "late leaf: %s %s fed from %s's input (%+.1f ps)" $driver $master [$parent getName] \
          [expr {$mean - $target}]]
        incr resized
        continue
      }
      set larger [lindex $tree_sizes [expr {$index + 1}]]
      puts [format "late leaf: %s %s to %s (%+.1f ps)" $driver $master $larger [expr {$mean - $target}]]
      replace_cell [get_cells $driver] [lindex [get_lib_cells */$larger] 0]
      incr resized
    }
    if {$resized == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# sibling drivers
# A register at the far end of a long leaf or trunk net takes that net's
# slew: in the tree stage of 31a120e hop1_rst_n's clock pin read 152 ps at SS
# on a 135 um net of the largest buffer, which no size mends. A leaf buffer
# ahead of such a pin (the top ECO of 775b9a2) puts the register a level
# below its neighbours: some 40 ps late at SS, and sign-off read the port
# skew at 115.6 ps at u_hop0.out_valid. Each such pin gets instead a driver
# of its own beside it, fed from the same net as its old driver, so that it
# stays at its neighbours' level; the padding below then pads it if it
# comes early. In a trial of this stage, registers at 43 to 50 ps of slew on
# the far end of clkbuf_leaf_11's net (reg_rdata[*], u_hop4.out_valid) sat
# 30 to 43 ps after the spine's mean at SS and FF, near the 47.15 ps that
# sign-off allows a register on a port path, so the sibling drivers start at
# 70% of the slew limit, after the late leaves' repair below, and ahead of
# the padding.
set sibling_slew [expr {0.7 * $::env(CLOCK_PIN_SLEW_PS)}]
set siblings 0
proc sibling_drivers {} {
  lassign [clock_pin_slews $::sibling_slew] worst worst_pin driver_names
  foreach name $driver_names {
    set driver [sta::sta_to_db_inst [get_cells $name]]
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      error "clock pin slew: $name has no input net"
    }
    # Above the padding: in a trial a sibling fed from a leaf's padding
    # buffer (a BUFx2 beside the leaf) hung an 87 um wire on it, and the
    # leaf's input slew rose to 117 ps. The padding then pads the sibling.
    while 1 {
      set above ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_leaf_delay* [[$iterm getInst] getName]]} {
          set above [[[$iterm getInst] findITerm A] getNet]
        }
      }
      if {$above eq ""} {
        break
      }
      set input $above
    }
    set net [get_nets -of_objects [get_pins $name/Y]]
    foreach pin [get_pins -quiet -of_objects $net -filter "is_clock==1"] {
      if {[get_property $pin slew_max] <= $::sibling_slew} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [[$iterm getInst] getLocation] x y
      puts [format "clock pin slew: sibling driver for %s (%.1f ps on %s %s)" [get_full_name $pin] \
        [get_property $pin slew_max] $name [[$driver getMaster] getName]]
      set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_slew_sibling$::siblings]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $input
      set output [odb::dbNet_create [ord::get_db_block] clock_slew_sibling_net$::siblings]
      $output setSigType CLOCK
      [$inst findITerm Y] connect $output
      $iterm disconnect
      $iterm connect $output
      incr ::siblings
    }
  }
  detailed_placement
  lassign [clock_pin_slews $::env(CLOCK_PIN_SLEW_PS)] worst worst_pin driver_names
  puts [format "clock pin slew after repair: worst %.1f ps at %s, %d drivers over %s ps, %d sibling drivers" $worst $worst_pin \
    [llength $driver_names] $::env(CLOCK_PIN_SLEW_PS) $::siblings]
}

# early leaves get buffers ahead of their drivers
set delays 0
proc pad_leaves {} {
  estimate_parasitics -placement
  lassign [leaf_arrivals] leaves target
  for {set round 0} {$round <= 12} {incr round} {
    set added 0
    dict for {driver mean} $leaves {
      if {$mean >= $target - 6.0 || ![string match BUF* [get_property [get_cells $driver] ref_name]]} {
        continue
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $driver/A] \
        -location [delay_location [[ord::get_db_block] findInst $driver] [expr {$round + 1}]] \
        -buffer_name clock_leaf_delay$::delays -net_name clock_leaf_delay$::delays
      incr ::delays
      incr added
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
    lassign [leaf_arrivals] leaves
  }
  puts "leaves balanced with $::delays buffers in all"
}

# The tree's leaves are balanced once here, and again once the register
# tree's delay and the tile line are built: in a trial of this stage the
# second pass found pins over the sibling limit (u_hop0.out_valid at 71.8 ps)
# that the first pass had left under it.
late_leaves
sibling_drivers
pad_leaves

# clock trunk and tile tree
# Port budgets count from one spine register, and the timer gives no
# common-path credit between that register's clock path and a tile's
# register on a path from an input delay, so the 5% derates are paid on the
# whole insertion of both. The tree therefore keeps the insertion short:
# a trunk from the port to a split in the spine, then an H-tree of equal
# wire to each column's channel and the register tree, whose balancing
# delay stands behind the split. Every tile sees the same cells and wire,
# so the tiles track each other from SS to FF.
proc place_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $net setNonDefaultRule $::line_rule
  [$inst findITerm Y] connect $net
  foreach load $output {
    $load connect $net
  }
  return $net
}

# The line's nets run some 100 um, and in the second run their extracted
# delay exceeded the global route's estimate by up to 30 ps, which set the
# tiles' clock offsets. Double spacing on M4 to M7 cuts their coupling.
# Double width (run e261fb8) is not a width of the layers' width tables
# (M5: 0.024, 0.12, ...), and the router left 12 rect-only markers on M5
# where such wires met their vias.
create_ndr -name clock_line -spacing {M4:M7 *2}
set line_rule [$block findNonDefaultRule clock_line]

# the register tree's roots, with the repeaters that the builder put on the
# port's net taken out. The builder's tree has more than one root behind
# them: its top buffer, and the delay buffers of the free registers' tree.
set clock_net [[$block findBTerm clk] getNet]
set net $clock_net
set repeaters {}
while 1 {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match wire* [[[lindex $loads 0] getInst] getName]]} {
    break
  }
  set repeater [[lindex $loads 0] getInst]
  lappend repeaters $repeater
  set net [[$repeater findITerm Y] getNet]
}
if {[llength $loads] == 0} {
  error "the clk port reaches no register tree"
}
# the builder balanced its roots from the last repeater's place, where a
# buffer of the trunk's will drive them again
if {[llength $repeaters]} {
  set root_place [[lindex $repeaters end] getLocation]
} else {
  set root_place [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set root_place [list [$root_place xMin] [$root_place yMin]]
}
set register_roots {}
foreach iterm $loads {
  lappend register_roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  $iterm disconnect
}
foreach repeater [lreverse $repeaters] {
  puts "clock trunk: removed [$repeater getName] ([[$repeater getMaster] getName])"
  set output [[$repeater findITerm Y] getNet]
  odb::dbInst_destroy $repeater
  if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
if {[llength [$clock_net getITerms]] != 0} {
  error "the clk port still drives [llength [$clock_net getITerms]] pins once the register tree is off it"
}
puts "clock trunk: register tree roots [lmap pin $register_roots {get_full_name $pin}]"

# column channels and the spine's middle
set columns {}
foreach inst $tiles {
  set box [$inst getBBox]
  dict lappend columns [$box xMin] $inst
}
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst $tiles {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set spine_middle [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
set keepout $::env(KEEPOUT_UM)
set channels {}
set previous_east 0
foreach west [lsort -integer [dict keys $columns]] {
  lappend channels [expr {($west + $previous_east) / 2.0 / $dbu}]
  foreach inst [dict get $columns $west] {
    set previous_east [expr {max($previous_east, [[$inst getBBox] xMax])}]
  }
}
if {[llength $channels] != 4} {
  error "expected four columns of tiles, found [llength $channels]"
}
set branches [list [expr {([lindex $channels 0] + [lindex $channels 1]) / 2.0}] \
  [expr {([lindex $channels 2] + [lindex $channels 3]) / 2.0}]]
set split_x [expr {([lindex $branches 0] + [lindex $branches 1]) / 2.0}]

# trunk, a buffer at the port and one halfway to the split
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {max([$port_box xMin] / double($dbu), 1.0)}]
set trunk [place_buffer clock_trunk0 BUFx16f_ASAP7_75t_L $port_x $spine_middle $clock_net {}]
set trunk [place_buffer clock_trunk1 BUFx16f_ASAP7_75t_L [expr {($port_x + $split_x) / 2.0}] $spine_middle $trunk {}]
set split [place_buffer clock_split BUFx16f_ASAP7_75t_L $split_x $spine_middle $trunk {}]
lassign $root_place root_x root_y
place_buffer clock_register_root BUFx16f_ASAP7_75t_L [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] \
  $split [lmap pin $register_roots {sta::sta_to_db_pin $pin}]
set register_root [$block findInst clock_register_root]

# H-tree to the columns, one driver a tile at the spine's edge beside its
# clk pin
set column 0
foreach side {west east} branch_x $branches {
  set branch [place_buffer clock_tile_branch_$side BUFx16f_ASAP7_75t_L $branch_x $spine_middle $split {}]
  foreach channel [lrange $channels [expr {2 * $column}] [expr {2 * $column + 1}]] {
    set west [lindex [lsort -integer [dict keys $columns]] [lsearch -exact $channels $channel]]
    set tap [place_buffer clock_tile_tap[lsearch -exact $channels $channel] BUFx16f_ASAP7_75t_L $channel $spine_middle $branch {}]
    foreach inst [dict get $columns $west] {
      if {[$inst getOrient] eq "R0"} {
        set y [expr {$south_top / double($dbu) + $keepout + 0.5}]
      } else {
        set y [expr {$north_bottom / double($dbu) - $keepout - 1.5}]
      }
      place_buffer clock_tile_driver_[$inst getName] BUFx16f_ASAP7_75t_L $channel $y $tap [$inst findITerm clk]
    }
  }
  incr column
}

detailed_placement
foreach name {clock_trunk0 clock_trunk1 clock_split clock_register_root clock_tile_branch_west clock_tile_branch_east} {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "clock trunk: %s at (%.1f, %.1f)" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# register tree delay
# The tiles' registers must see the clock when the spine's do, so each tile
# pin needs it a tile's internal latency ahead of the spine's mean. The
# register tree is delayed behind the split until the latest tile is in
# time.
estimate_parasitics -placement
set step 0
while 1 {
  if {$step > 20} {
    error "the register tree took 20 delay buffers and the far tile is still late"
  }
  set latest -1e9
  dict for {stage tile} [dict get [clock_offsets] slow tiles] {
    set latest [expr {max($latest, [dict get $tile offset])}]
  }
  if {$latest <= 0.0} {
    break
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins clock_register_root/A] \
    -location [delay_location $register_root [expr {-$step - 1}]] \
    -buffer_name clock_register_delay$step -net_name clock_register_delay$step
  estimate_parasitics -placement
  incr step
}
puts "register tree delayed by $step buffers"

# tile pin delay
# The nearer tiles are brought to the spine's mean by buffers ahead of their
# drivers, and again after legalization, which moves the new buffers.
foreach pass {1 2} {
  for {set round 0} {[delay_tiles] > 0} {incr round} {
    if {$round > 30} {
      error "tile pins still early after 30 rounds of delay"
    }
    estimate_parasitics -placement
  }
  detailed_placement
  estimate_parasitics -placement
}
late_leaves
sibling_drivers
pad_leaves
lassign [clock_pin_slews $::env(CLOCK_PIN_SLEW_PS)] worst worst_pin driver_names
puts [format "clock pin slew after the tree: worst %.1f ps at %s, %d drivers over %s ps" $worst $worst_pin \
  [llength $driver_names] $::env(CLOCK_PIN_SLEW_PS)]
report_clock_offsets $reports/4_cts_tree_offsets.txt

# every register on a clock
# A register that no clock reaches is untimed, and the stage's figures
# would pass it by: in the first trial of the trunk, the free registers'
# tree was left without a driver and only the shift stage's hold showed it.
set clocked {}
foreach cell [all_registers -cells -clock [all_clocks]] {
  dict set clocked [get_full_name $cell] 1
}
set unclocked {}
foreach cell [all_registers -cells] {
  if {![dict exists $clocked [get_full_name $cell]]} {
    lappend unclocked [get_full_name $cell]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] registers on no clock after the tree, first [lindex $unclocked 0]"
}

# timing repair against the built tree
# scan_en and test_mode are freed as in placement, so that the scan enable
# keeps its buffer tree and the shift paths get hold repair.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports {scan_in[*]}]
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Every header input misses hold by some 60 ps, as its budget counts from the
# early arrival at the mean register and the bank captures late. The kit's
# delay cells take that in fewer cells than plain buffers. HB4 is left out,
# as in the tile, and plain buffers finish the endpoints left.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_hold_keeping_match_inputs -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
set_dont_use $delay_cells
repair_hold_keeping_match_inputs -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners $reports/4_cts
report_clock_offsets $reports/4_cts_offsets.txt
summarize $reports/4_cts_summary.txt

write_db $::env(OUT_DB)
