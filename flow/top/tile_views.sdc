# units: ps and fF

# The views carry no driving cell, since write_timing_model would count the
# clock port's driver into every arc and the top adds its own tree.
create_clock -name clk -period 943 [get_ports clk]
if {[info exists ::env(VIEW_PROPAGATED)] && $::env(VIEW_PROPAGATED)} {
  set_propagated_clock [get_clocks clk]
}
