set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS_TT) {
  read_liberty $lib
}
read_db $::env(LEVEL_DB)
read_sdc $::env(LEVEL_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Power is the timer's, with its default activity, not the workload's. The
# level is fed at its own supply pins.
report_power > $::env(MAP_DIR)/power.txt
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(MAP_DIR)/$net.voltage.csv
}
set note [open $::env(MAP_DIR)/source.txt w]
puts $note "analyze_power_grid on $::env(LEVEL_DB), fed at its supply pins, timer power at default activity"
close $note
