source $::env(FLOW_COMMON)/open.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# pdngen takes a strap's offset to its center, from the core's origin
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE

# rails, in the spine and the strips of port buffers
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps
# Each column of tiles gets its own straps, which run the height of the die
# and so must stay clear of every M5 pin on its tiles' header and match edges,
# where the top's match ports stand in line. The offset is the one on the M5
# tracks whose VDD and VSS pair leaves the widest gap to those pins, which
# continues the tile's own strap lines. The tile places a pin in the gap
# between the two straps of a pair, so a pin there counts as clear when it
# keeps the spacing to both. The channels get theirs below.
set m5_pitch 10.8
set m5_width 0.12
set m5_spacing 0.072
set pair [expr {2 * $m5_width + $m5_spacing}]
set m5_spacing_rule [microns [[[ord::get_db_tech] findLayer M5] getSpacing]]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set column [list [microns [$box xMin]] [microns [$box xMax]]]
  foreach iterm [$inst getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] eq "M5"} {
        dict lappend columns $column [list [microns [$box xMin]] [microns [$box xMax]]]
      }
    }
  }
}
dict for {column pin_spans} $columns {
  lassign $column left right
  set best_center ""
  set best_gap -1
  for {set center [expr {$left + 0.012}]} {$center < $left + $m5_pitch} {set center [expr {$center + 0.048}]} {
    set start [expr {$center - $m5_width / 2}]
    set gap $m5_pitch
    foreach span $pin_spans {
      lassign $span low high
      set phase [expr {fmod($low - $start + 100 * $m5_pitch, $m5_pitch)}]
      set width [expr {$high - $low}]
      set inner [expr {min($phase - $m5_width, $m5_width + $m5_spacing - $phase - $width)}]
      set gap [expr {min($gap, max($inner, min($phase - $pair, $m5_pitch - $phase - $width)))}]
    }
    if {$gap > $best_gap + 1e-6} {
      set best_gap $gap
      set best_center $center
    }
  }
  if {$best_gap < $m5_spacing_rule - 1e-6} {
    error "no M5 strap offset clears the pins of the tiles at x $left (best gap $best_gap um)"
  }
  set count [expr {int(floor(($right - $best_center - $pair) / $m5_pitch)) + 1}]
  puts [format "M5 straps from %.3f um, %d pairs, %.3f um from the nearest tile pin" $best_center $count $best_gap]
  add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset [expr {$best_center - $core_x}] -number_of_straps $count
}

# M5 straps in the margins and channels
# The first whole run read a 5.1% drop on VDD at the spine's west end and
# 4.9% on VSS at its east end, where the rails ran up to 10.8 um from the
# nearest M5 strap, under the configuration port and the input bank with
# their hold buffers. Each gap between tile columns, and between a column
# and the die edge, gets VDD and VSS pairs at most 5.4 um apart, spread
# evenly over it, which join the spine's M6 pairs and the port strips' rails.
set column_spans [lsort -real -index 0 [dict keys $columns]]
set gaps {}
set previous 0.0
foreach span $column_spans {
  lassign $span left right
  lappend gaps [list $previous $left]
  set previous $right
}
lappend gaps [list $previous $die_width]
foreach gap $gaps {
  lassign $gap low high
  set width [expr {$high - $low}]
  if {$width < 2 * $pair} {
    continue
  }
  set count [expr {max(1, int(ceil($width / 5.4)))}]
  set step [expr {$width / $count}]
  set first [expr {$low + $step / 2 - $pair / 2}]
  puts [format "M5 straps in the gap from %.3f to %.3f um, %d pairs %.3f um apart" $low $high $count $step]
  if {$count == 1} {
    add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
      -offset [expr {$first - $core_x}] -number_of_straps 1 -snap_to_grid
  } else {
    add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $step \
      -offset [expr {$first - $core_x}] -number_of_straps $count -snap_to_grid
  }
}

# M6 straps
# M6 is the spine's main horizontal routing layer, so it carries few straps
# there. One VDD and VSS pair runs along each long edge of the spine and along
# the inner edge of each strip, in the keep-outs beside the tiles, where the
# M5 straps end and the M7 straps cross them.
set tile_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tile_edges [microns [$box yMin]] [microns [$box yMax]]
  }
}
set tile_edges [lsort -real -unique $tile_edges]
if {[llength $tile_edges] != 4} {
  error "tiles are not in two rows: edges at $tile_edges"
}
lassign $tile_edges south_bottom south_top north_bottom north_top
set m6_width 0.288
set m6_spacing 0.096
set keepout $::env(KEEPOUT_UM)
set m6_lines {}
foreach {edge side} [list $south_bottom -1 $south_top 1 $north_bottom -1 $north_top 1] {
  lappend m6_lines [expr {$edge + $side * $keepout / 2}]
}
# Inside the spine, two more pairs split it in three. The second whole run
# read 2.72% on VSS and 2.27% on VDD against 1.6% in the spine's middle,
# which its 0.12 um M5 straps fed over some 15 um from the edge pairs; the
# two pairs bring every point of the spine within about 5 um of M6. They
# take some 21 of the spine's 1,090 M4 and M6 tracks.
set spine_low [expr {$south_top + $keepout}]
set spine_high [expr {$north_bottom - $keepout}]
foreach share {1 2} {
  lappend m6_lines [expr {$spine_low + $share * ($spine_high - $spine_low) / 3.0}]
}
foreach middle $m6_lines {
  set first [expr {$middle - ($m6_width + $m6_spacing) / 2}]
  puts [format "M6 pair at %.3f um" $middle]
  add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $die_height \
    -offset [expr {$first - $core_y}] -number_of_straps 1 -snap_to_grid
}

# M7 straps over the whole die, across the tiles' M6 pins
# A pair every 5.4 um, at 0.544 um the widest of M7's width table. The clean
# build's pair every 10.8 um read 1.92% of drop on VSS at the south tiles
# against 1.6%; signal routing used 0.8% of M7.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7 -starts_with POWER

# bumps
# One array at 50 um pitch over the whole die, VDD and VSS on alternating
# sites, each 16 um pad inside the die.
source [file join [file dirname [info script]] bumps.tcl]
set bump_pitch 50.0
set pad 16.0
set bumps [bump_sites $die_width $die_height $bump_pitch $pad]
set closest [check_bump_pitch $bumps $bump_pitch]
lassign [lindex $bumps 0] - bump_x0 bump_y0
puts [format "bumps: %d VDD and %d VSS at %.1f um pitch, closest pair %.1f um apart" \
  [llength [lsearch -all -index 0 $bumps VDD]] [llength [lsearch -all -index 0 $bumps VSS]] $bump_pitch $closest]

# M8 and M9 straps
# A pair every 5 um, 1.5 um wide: the deck wants 1 um between wires of 1 um
# and more, so 1.5 um is the widest at this pitch. The clean build's pairs of
# 1.6 um every 10 um covered a third of the die and read 1.92% of drop on VSS
# against 1.6%, all of the die some 8 mV down, which the thin M9 (0.4 ohm a
# square in sign-off) sets. The pairs stand 1.25 um off the bump array, so
# that each 16 um pad covers three straps of its own net, at -6.25, -1.25
# and +3.75 um from a VDD bump's center and -3.75, +1.25 and +6.25 um from a
# VSS bump's.
set mesh_pitch 5.0
set mesh_width 1.5
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m9_offset [expr {fmod($bump_x0 + 1.25 - $core_x + $mesh_pitch, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y0 + 1.25 - $core_y + $mesh_pitch, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with GROUND

# vias
# Cut pitches above M6 keep the deck's via spacing, which pdngen's default
# arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, joined from M7 to their M6 pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mau_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# every supply pin reaches the grid
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $::env(REPORTS)/2_2_pdn_$net.rpt]} {
    error "supply $net has unconnected nodes, see $::env(REPORTS)/2_2_pdn_$net.rpt"
  }
}

# bump list, with the points on the M9 straps under each pad that feed it
# The points are taken from the straps as built: pdngen ends a strap at its
# last via, and in the clean build the south VDD bumps' lowest points lay
# 0.9 um below their straps' ends, which sign-off refused.
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [microns [$box xMin]] [microns [$box yMin]] \
          [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
}
set half [expr {$pad / 2}]
set bumps_file [open $::env(REPORTS)/2_2_bumps.csv w]
puts $bumps_file "net,x_um,y_um,pad_um,straps,points"
set sources [open $::env(REPORTS)/2_2_power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach bump [lsearch -all -inline -index 0 $bumps $net] {
    lassign $bump - x y
    # points every 2.5 um along each strap of the net whose width lies
    # under the pad, where the strap is
    set fed 0
    set count 0
    foreach box [dict get $straps $net] {
      lassign $box x0 y0 x1 y1
      if {$x0 < $x - $half || $x1 > $x + $half || $y1 < $y - $half || $y0 > $y + $half} {
        continue
      }
      set strap_points 0
      foreach dy {-7.5 -5 -2.5 0 2.5 5 7.5} {
        set py [expr {$y + $dy}]
        if {$py >= $y0 && $py <= $y1} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $py]
          incr strap_points
        }
      }
      if {$strap_points > 0} {
        incr fed
        incr count $strap_points
      }
    }
    if {$fed < 3} {
      error [format "the %s bump at %.3f %.3f um covers %d of its straps, not 3" $net $x $y $fed]
    }
    puts $bumps_file [format "%s,%.3f,%.3f,%.1f,%d,%d" $net $x $y $pad $fed $count]
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $bumps_file
close $sources

write_db $::env(OUT_DB)
