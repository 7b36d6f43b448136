yosys -import

set top $::env(DESIGN_TOP)
set period $::env(CLOCK_PERIOD_PS)
set out $::env(SYNTH_DIR)

set lib_args {}
foreach lib $::env(LIBS_SS) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# kit cells that the rtl instantiates
foreach lib $::env(LIBS_SS) {
  read_liberty -lib $lib
}

# rtl
set slang_args [list --top $top --ignore-assertions]
foreach param $::env(SYNTH_PARAMS) {
  lappend slang_args -G $param
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis, flat
# XOR and AND chains, such as the check bit encoder behind a late port, are
# rebuilt as trees, because ABC sees no port arrival and keeps them serial
synth -top $top -flatten -noabc -run :fine
opt_balance_tree -logic
synth -top $top -flatten -noabc -run fine:
opt -purge

# flops keep the names of their rtl registers
splitnets
yosys rename -wire t:*DFF*

# flops
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt

# combinational mapping against the clock period
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
abc -D $period -constr $out/abc.constr {*}$lib_args {*}$dont_use_args

# clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell $::env(TIEHI_CELL) H -locell $::env(TIELO_CELL) L
insbuf -buf $::env(BUFFER_CELL) A Y
check -assert -mapped

tee -q -o $out/synth_check.txt check
tee -q -o $out/synth_stat.json stat -json {*}$lib_args
write_verilog -noexpr -noattr -nohex -nodec $::env(SYNTH_NETLIST)
