set_thread_count $::env(THREADS)

# one corner a session, since with several loaded every view takes the slow clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(TILE_DB)
read_sdc $::env(VIEW_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

write_timing_model -library_name mau_tile_$::env(VIEW_CORNER) -cell_name mau_tile $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  source [file dirname [info script]]/../tile/abstract.tcl
  write_tile_abstract $::env(VIEW_LEF)
}
