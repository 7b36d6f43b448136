yosys -import

# the kit clock gate stays an instance of its behavioural model
read_verilog -lib {*}$::env(XCHECK_CELLS)

# elaboration and processes only: no mapping and no setundef, so X stays X
read_slang --top mau_top --ignore-assertions {*}$::env(XCHECK_RTL)
hierarchy -check -top mau_top
yosys proc
check -assert

write_verilog -noattr $::env(XCHECK_ELABORATED)
