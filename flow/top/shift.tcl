# Shift-mode repair of the top after its clock tree
# The other stages read the functional constraints, which hold the scan
# inputs by case analysis and give them no budget, so the second whole run
# left hold in shift at -57.7 ps on seven chain heads behind scan_in[64..71],
# and up to 491 ps of slew on the scan inputs' long nets to the tiles. This
# stage reads the shift constraints alone, with the tree built, and repairs
# slew and capacitance and then hold there. Shift's period is 10 ns, so
# setup leaves room for any delay; the functional stages that follow repair
# setup again against their own constraints.
source [file dirname [info script]]/corners.tcl
open_built $::env(IN_DB) $::env(SHIFT_SDC)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)

# scan_en's value 1 is set on the scan flops' SE pins alone. Held at the
# port it holds every clock gate's SE at 1 too, since scan_en is the gates'
# test enable, and OpenSTA then passes no clock edge through the gate, so
# that the registers behind the gates were untimed in this stage: in the
# clean build it found no path from scan_in[65] to u_hop0's chain head,
# which sign-off, timing the gates, read at -51.1 ps of hold in shift.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -filter "name == SE" -of_objects [get_cells -filter "ref_name =~ SDF*"]]

estimate_parasitics -placement
summarize $reports/4_1_shift_before.txt
report_check_types -max_slew -max_capacitance -violators > $reports/4_1_shift_electrical_before.txt

# electrical repair, with margins for the routed wires' excess over the
# placement estimate
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT) \
  -max_wire_length $::env(MAX_WIRE_UM)

# hold, with the kit's delay cells as in the tree stage, on the paths that
# shift alone has. A scan flop captures SI in shift, and the path to its D
# pin is a functional path with the same clocks, which the functional
# stages repair at their own margin and sign-off reads in func mode. With
# the tile's fast view reading the early clock-to-output, 697 such D pins
# (tile outputs into the hop registers, +11 to +15 ps after the tree) came
# within this stage's 15 ps margin, and their padding overran the 5% cap
# (RSZ-0060 after 872 buffers), where 204 endpoints had needed it before.
# So the D pins of scan flops are left out of this stage's repair. The
# exception stays for the stage's reports, which therefore read shift's own
# paths: unset_path_exceptions -hold -to these pins also took off the
# constraints' hold false paths between cfg_clk and clk to the same pins
# (the reports then read -349.7 ps of hold at SS on clock crossings). The
# database carries no constraint, so the later stages and sign-off read
# the D pins as the constraints give them.
set scan_d_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == D"]
set_false_path -hold -to $scan_d_pins
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_hold_keeping_match_inputs -hold_margin $::env(SHIFT_HOLD_MARGIN_PS) -max_buffer_percent 5
set_dont_use $delay_cells
repair_hold_keeping_match_inputs -hold_margin $::env(SHIFT_HOLD_MARGIN_PS) -max_buffer_percent 5

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners $reports/4_1_shift
summarize $reports/4_1_shift_summary.txt
report_check_types -max_slew -max_capacitance -violators > $reports/4_1_shift_electrical.txt

write_db $::env(OUT_DB)
