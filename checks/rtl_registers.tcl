yosys -import

set out $::env(RTL_LIST_DIR)

# the clock gate cell stays a black box, so its latch is not counted
read_liberty -lib $::env(ICG_LIB)

# registers of the top, by flattened name
read_slang --top mau_top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top mau_top
yosys proc
tee -q -o $out/registers.txt select -list {t:$*dff*} {%x:+[Q]} {t:$*dff*} %d
tee -q -o $out/memories.txt select -list m:*

# ports of the tile
design -reset
read_liberty -lib $::env(ICG_LIB)
read_slang --top mau_tile --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top mau_tile
tee -q -o $out/tile_inputs.txt select -list i:*
tee -q -o $out/tile_outputs.txt select -list o:*
