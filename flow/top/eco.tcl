# Clock trim and hold ECO on the finished top, with the flow's extracted
# parasitics loaded
# The route stage trims the tiles' clock pins against the global route's
# estimate. In the second whole run the extracted clock line came out slower,
# so that the tiles' registers saw the clock 19 to 49 ps after the spine's
# at SS, and -7 to +37 ps at FF, against the 10 ps of finding 10, and hold at
# FF missed by 5.6 ps on u_stage6's match inputs. This stage sets the clock
# line by threshold voltage alone, and then mends the hold misses left by a
# delay cell ahead of each endpoint.
# In the ECO of 775b9a2 the trim sized the line's cells, and the stage then
# rerouted every net of a resized cell, the line's own included: flat timing
# read u_stage0 at +44.1 ps at SS where the trim had estimated +3.3. A cell's
# twins of another threshold voltage share its footprint and pin shapes, so
# a swap keeps every wire, and the extracted parasitics that the trim reads
# stay those of the layout. The swaps are made before the stage's snapshot,
# which then counts those cells as unchanged: they stay locked and their
# nets keep their wires.
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/eco_common.tcl
open_built $::env(IN_DB) $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)
set block [ord::get_db_block]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}
# the port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read, here first without
# parasitics: read them again
read_constraints $::env(SDC_FILE)
summarize $reports/7_1_eco_before.txt
report_clock_offsets $reports/7_1_eco_before_offsets.txt

# threshold voltage twins: the same cell in L, R and SL, which share the
# footprint and the pin shapes
proc vt_twins {master} {
  if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
    return [list $master]
  }
  set twins {}
  foreach other {L R SL} {
    if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_$other]] > 0} {
      lappend twins ${base}_ASAP7_75t_$other
    }
  }
  return $twins
}

# clock pin slew
# The tree stage gives registers on trunk nets a leaf buffer of their own.
# Each driver of a register clock pin still over CLOCK_PIN_SLEW_PS at SS on
# the extracted layout takes its SLVT twin, which keeps its wires; the ECO
# of 775b9a2 put a leaf buffer there instead, which the router then routed
# unbalanced and untimed (hold -23.0 ps at FF behind it at sign-off).
set slew_drivers {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  # the tiles' clk pins are the tiles' own (their views' clock pins)
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max] > $::env(CLOCK_PIN_SLEW_PS)} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set slew_drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
    }
  }
}
dict for {name pin} $slew_drivers {
  set master [get_property [get_cells $name] ref_name]
  set twin [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
  if {$twin eq $master || [llength [get_lib_cells -quiet */$twin]] == 0} {
    puts [format "clock pin slew: left %s %s (%s %.1f ps)" $name $master $pin [get_property [get_pins $pin] slew_max]]
    continue
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
  puts [format "clock pin slew: %s %s to %s (%s now %.1f ps)" $name $master $twin $pin \
    [get_property [get_pins $pin] slew_max]]
}
puts "clock pin slew: [dict size $slew_drivers] drivers"

# each line cell may take its threshold voltage twins alone

proc master_of {name} {
  return [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

proc set_master {name master} {
  if {[master_of $name] ne $master} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
}

# the spine's registers: the delay buffers behind the trunk's split and the
# buffer that drives the register tree's roots, which every spine register
# sees alike
proc spine_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set net [[[$block findInst clock_split] findITerm Y] getNet]
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![string match clock_tile_* [$inst getName]]} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1 || ![string match clock_register_* [[lindex $next 0] getName]]} {
      error "the clock split reaches the register tree through no single line of clock_register cells"
    }
    lappend cells [[lindex $next 0] getName]
    if {[lindex $cells end] eq "clock_register_root"} {
      return $cells
    }
    set net [[[lindex $next 0] findITerm Y] getNet]
  }
}

# A pin's clock arrival in ps by corner. Reading a property brings the
# timer's arrivals up to the pin's level, which the path iterator of
# ::clock_arrival alone does not after an edit.
proc arrival {pin} {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set result {}
  dict for {corner seconds} [dict get [::clock_arrival::at_vertex $vertex rise 1] clk] {
    dict set result $corner [expr {$seconds * 1e12}]
  }
  return $result
}

# each tile's driver and the delay buffers ahead of it, found by walking
# back from the driver, since insert_buffer numbers the names it is given
proc tile_cells {stage} {
  set block [ord::get_db_block]
  set inst [$block findInst clock_tile_driver_$stage]
  if {$inst eq "NULL"} {
    error "no clock_tile_driver_$stage"
  }
  set cells [list [$inst getName]]
  while 1 {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_tile_delay* [$driver getName]]} {
      break
    }
    lappend cells [$driver getName]
    set inst $driver
  }
  return $cells
}

# the spine first: its delay buffers are swapped so that the tiles that the
# tree's trim can delay least, those with the fewest delay buffers, sit on
# the spine at both corners. These cells move every spine register alike,
# so the arrival at the last of them stands for the spine.
set spine [spine_cells]
puts "spine clock cells: $spine"
set reference [get_pins [lindex $spine end]/Y]
set base [clock_offsets]
set reference_base [arrival $reference]
set chain_lengths {}
foreach pin [get_pins u_stage*/clk] {
  set stage [file dirname [get_full_name $pin]]
  dict set chain_lengths $stage [llength [tile_cells $stage]]
}
set shortest [tcl::mathfunc::min {*}[dict values $chain_lengths]]
set fixed_tiles [dict keys [dict filter $chain_lengths value $shortest]]
puts "spine set against $fixed_tiles"

# The tiles' offsets are trimmed towards TILE_OFFSET_TARGET, by corner. The
# tile's match budgets cover any offset in the plan's window, so the targets
# only keep the offsets well inside it at both corners. The worst offset is at
# TILE_TRIM_CORNERS, and the sum of squares, which breaks ties, at every
# corner. The tiles' branches and the spine scale differently from SS to FF,
# and a cell's threshold voltage twins move its delay by different amounts
# at the two corners, which lets the trim close the gap between them.
set offset_target $::env(TILE_OFFSET_TARGET)
puts "tile offset target: $offset_target, worst offset at $::env(TILE_TRIM_CORNERS)"
proc spine_centre {base reference reference_base tiles} {
  set now [arrival $reference]
  set worst 0.0
  foreach corner $::env(TILE_TRIM_CORNERS) {
    set sum 0.0
    foreach stage $tiles {
      set sum [expr {$sum + [dict get $base $corner tiles $stage offset]}]
    }
    set shift [expr {[dict get $now $corner] - [dict get $reference_base $corner]}]
    set target [dict get $::offset_target $corner]
    set worst [expr {max($worst, abs($sum / [llength $tiles] - $shift - $target))}]
  }
  return $worst
}
foreach pass {1 2} {
  foreach name $spine {
    set choices [vt_twins [master_of $name]]
    set best [master_of $name]
    set best_score [spine_centre $base $reference $reference_base $fixed_tiles]
    foreach master $choices {
      set_master $name $master
      set score [spine_centre $base $reference $reference_base $fixed_tiles]
      if {$score < $best_score - 0.2} {
        set best $master
        set best_score $score
      }
    }
    set_master $name $best
    puts [format "spine trim pass %d: %s %s, offset of the fixed tiles %.1f ps" $pass $name $best $best_score]
  }
}

# then each tile: its driver and its delay buffers, against the spine's
# means, which these cells do not move. Tiles of one column share the line,
# so every tile counts in each choice.
set latency [tile_latency]
set spine_means {}
dict for {corner values} [clock_offsets] {
  dict set spine_means $corner [dict get $values spine_mean]
}
set tile_pins {}
foreach pin [get_pins u_stage*/clk] {
  dict set tile_pins [file dirname [get_full_name $pin]] $pin
}
proc tile_offsets {tile_pins spine_means latency} {
  set offsets {}
  dict for {stage pin} $tile_pins {
    set arrivals [arrival $pin]
    foreach corner $::env(CORNERS) {
      dict set offsets $stage $corner [expr {[dict get $arrivals $corner] + \
        [tile_latency_at $latency $corner $pin latency_mean_ps] - [dict get $spine_means $corner] \
        - [dict get $::offset_target $corner]}]
    }
  }
  return $offsets
}
proc worst_offset {offsets} {
  set worst 0.0
  dict for {stage corners} $offsets {
    foreach corner $::env(TILE_TRIM_CORNERS) {
      set worst [expr {max($worst, abs([dict get $corners $corner]))}]
    }
  }
  return $worst
}

# sum of squares over tiles and corners, so that every tile gains in a pass
# where the worst holds
proc offset_score {offsets} {
  set sum 0.0
  dict for {stage corners} $offsets {
    dict for {corner offset} $corners {
      set sum [expr {$sum + $offset * $offset}]
    }
  }
  return $sum
}
# the tile tree's two branches and four column taps, and each tile's driver
# and delay buffers
set knobs {}
foreach cell [get_cells -quiet {clock_tile_branch* clock_tile_tap*}] {
  lappend knobs [get_full_name $cell]
}
set knobs [lsort -dictionary $knobs]
dict for {stage pin} $tile_pins {
  lappend knobs {*}[tile_cells $stage]
}
foreach pass {1 2 3} {
  foreach name $knobs {
    set choices [vt_twins [master_of $name]]
    set best [master_of $name]
    set offsets [tile_offsets $tile_pins $spine_means $latency]
    set best_worst [worst_offset $offsets]
    set best_score [offset_score $offsets]
    foreach master $choices {
      set_master $name $master
      set offsets [tile_offsets $tile_pins $spine_means $latency]
      set worst [worst_offset $offsets]
      set score [offset_score $offsets]
      if {$worst < $best_worst - 0.2 || ($worst <= $best_worst + 0.05 && $score < $best_score - 0.5)} {
        set best $master
        set best_worst $worst
        set best_score $score
      }
    }
    set_master $name $best
  }
  puts [format "tile trim pass %d: worst offset from the target %.1f ps" $pass \
    [worst_offset [tile_offsets $tile_pins $spine_means $latency]]]
}
foreach name $knobs {
  puts "tile trim: $name [master_of $name]"
}
report_clock_offsets $reports/7_1_eco_trimmed_offsets.txt

# The trim moved the spine, and so which register stands nearest its mean
# clock arrival, from which the port budgets count: read them again.
read_constraints $::env(SDC_FILE)

remove_fillers
# clock double spacing from the clock's own layers up (flow/common/eco_common.tcl)
puts "clock rules: [eco_clock_rules_from $::env(MIN_CLK_ROUTING_LAYER)] layer rules take the layer's spacing"
global_route -start_incremental
set snapshot [eco_snapshot]

# slew
# The rerun top's final stage read two pins over the library's 320 ps at SS
# on the extracted layout, on the configuration read chain along the spine
# (reg_rdata[5]$_SDFF_PN0_/D 346.8 ps, _08974_/Y 340.8 ps), where the route
# stage's estimate had none. Each driver of a pin over the limit takes the
# smallest variant of its own function, threshold voltage and footprint
# kind with at least twice its drive; the nets of a resized cell are routed
# again.
proc drive_of {text} {
  if {[string match p* $text]} {
    return [expr {double("0.[string range $text 1 end]")}]
  }
  return [expr {double($text)}]
}
proc upsize_slew_drivers {report} {
  report_check_types -max_slew -violators > $report
  set drivers {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "slew: no pin $name, read from $report"
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  close $handle
  set resized 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(\w+?)x(p?\d+)(f?)_ASAP7_75t_(\w+)$} $master -> base drive suffix vt]} {
      puts "slew: left $name ($master has no drive in its name)"
      continue
    }
    set need [expr {2 * [drive_of $drive]}]
    set chosen ""
    set chosen_drive 0
    foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
      set candidate [get_name $lib_cell]
      if {[regexp "^${base}x(p?\\d+)${suffix}_ASAP7_75t_$vt\$" $candidate -> other]} {
        set other_drive [drive_of $other]
        if {$other_drive >= $need && ($chosen eq "" || $other_drive < $chosen_drive)} {
          set chosen $candidate
          set chosen_drive $other_drive
        }
      }
    }
    if {$chosen eq ""} {
      # AOI21x1, whose function has no larger drive, gets a buffer at its
      # output, whose net the router then routes
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      set label [string map {[ _ ] _ . _ $ _} $name]
      insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name eco_slew_buffer_$label -net_name eco_slew_net_$label
      puts "slew: $name $master has no variant of twice its drive, BUFx4_ASAP7_75t_R at its output"
      incr resized
      continue
    }
    puts "slew: $name $master to $chosen"
    replace_cell $cell [lindex [get_lib_cells */$chosen] 0]
    incr resized
  }
  return $resized
}
puts "slew: [upsize_slew_drivers $reports/7_1_eco_slew_before.txt] drivers resized or buffered"
report_check_types -max_slew -violators > $reports/7_1_eco_slew_after.txt


# setup, by sizing alone, with the delay cells held
set delay_cells [get_cells -quiet -filter "ref_name =~ HB*"]
if {[llength $delay_cells] > 0} {
  set_dont_touch $delay_cells
}
set line_cells [get_cells -quiet clock_*]
if {[llength $line_cells] > 0} {
  set_dont_touch $line_cells
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_gate_cloning -skip_buffering
if {[llength $delay_cells] > 0} {
  unset_dont_touch $delay_cells
}

# hold, by a delay cell ahead of each endpoint (flow/common/eco_common.tcl)
set delay_masters [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}]
unset_dont_use $delay_masters
# the tiles' match input pins are left to the tile's own padding
# (match_input_nets in corners.tcl)
set match_pins {u_stage*/mi_*}
puts "hold: [eco_delay_hold_endpoints $::env(HOLD_MARGIN_PS) eco_hold 0 $match_pins] delay cells"
set_dont_use $delay_masters
if {[llength $line_cells] > 0} {
  unset_dont_touch $line_cells
}
summarize $reports/7_1_eco_repair.txt
report_clock_offsets $reports/7_1_eco_repair_offsets.txt

# hold in shift
# The functional constraints hold the scan inputs at 0, so the pass above
# leaves the chain heads' shift paths alone: in the clean build sign-off read
# hold in shift at -51.1 ps on six chain heads behind scan_in[64..71]. Shift
# is set here as its constraints set it: scan_en at 1, and the scan inputs
# budgeted from the registers' mean clock arrival with a minimum of 0.
# scan_en's 1 is set on the scan flops' SE pins alone: at the port it would
# hold the clock gates' SE at 1 too, and OpenSTA then passes no clock edge
# through the gates. test_mode is free. Hold does not depend on the period,
# and both modes take the same uncertainty and derates.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -filter "name == SE" -of_objects [get_cells -filter "ref_name =~ SDF*"]]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[*]}]
unset_dont_use $delay_masters
# The chain heads behind scan_in[64..71] missed by up to 43.9 ps on the rerun
# top, beyond the 29 ps of the largest delay cell at FF: each endpoint that
# needs more gets an HB3 first, a round at a time, and the last cell is
# chosen by eco_delay_hold_endpoints. Shift's 10 ns period leaves setup to
# the scan inputs' SI pins unbounded, and in the functional mode no SI pin
# is read.
set long 0
for {set round 0} {$round < 3} {incr round} {
  set names {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 500 \
      -endpoint_path_count 1 -slack_max [expr {$::env(HOLD_MARGIN_PS) - 29.0}]] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  if {[llength $names] == 0} {
    break
  }
  foreach name $names {
    set pin [get_pins $name]
    puts [format "shift hold: HB3xp67_ASAP7_75t_R before %s (hold %.1f ps)" $name \
      [get_property $pin slack_min]]
    insert_buffer -buffer_cell HB3xp67_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_shift_long_$long -net_name eco_shift_long_net_$long
    incr long
  }
}
puts "shift hold: $long long delay cells"
puts "shift hold: [eco_delay_hold_endpoints $::env(HOLD_MARGIN_PS) eco_shift_hold 0 $match_pins] delay cells"
set_dont_use $delay_masters
summarize $reports/7_1_eco_shift.txt

# only new and resized cells move, and the nets whose pins changed or moved
# are routed again
eco_legalize $snapshot
puts "rerouting [eco_clear_changed $snapshot] nets"

global_route -end_incremental -congestion_report_file $reports/7_1_eco_congestion.rpt
eco_route_clean $reports/7_1_eco_drc.rpt 2

write_db $::env(OUT_DB)
