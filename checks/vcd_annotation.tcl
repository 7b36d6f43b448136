suppress_msg 1212
foreach lib $::env(ANNOTATION_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(ANNOTATION_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(ANNOTATION_TOP)

set_cmd_units -time ps
create_clock -name clk -period $::env(ANNOTATION_PERIOD_PS) [get_ports clk]

read_vcd -scope $::env(ANNOTATION_SCOPE) $::env(ANNOTATION_VCD)
report_activity_annotation -report_annotated
