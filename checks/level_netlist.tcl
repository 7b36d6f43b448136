set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS_TT) {
  read_liberty $lib
}
read_db $::env(LEVEL_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(LEVEL_NETLIST)

# wires estimated from placement, as no extracted parasitics exist before the final stage
source $::env(SET_RC_TCL)
estimate_parasitics -placement -spef_file $::env(LEVEL_SPEF)
