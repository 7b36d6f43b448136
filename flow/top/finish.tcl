source [file dirname [info script]]/corners.tcl
open_built $::env(IN_DB) $::env(SDC_FILE)
set reports $::env(REPORTS)

# nets named as an instance
# The tree's delay and tap buffers and their nets share names. SPEF names an
# internal node NET:N and a pin INST:PIN, and the reader takes such a node
# for a pin of the instance, so the first extracted run lost the clock
# line's parasitics. Those nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "renamed $renamed nets that share an instance's name"

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $reports/6_final_pdn_$net.rpt]} {
    error "supply $net has unconnected nodes, see $reports/6_final_pdn_$net.rpt"
  }
}

# The router's patches live only in the database and the DEF, and
# extract_parasitics drops them, so both are written first.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(OUT_NETLIST)

# parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OUT_SPEF)
}
# the port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read, here first without
# parasitics: read them again
read_constraints $::env(SDC_FILE)

# timing with extracted parasitics
report_corners $reports/6_final
report_clock_offsets $reports/6_final_offsets.txt
summarize $reports/6_final_summary.txt
