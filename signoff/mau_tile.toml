include = "signoff/mau_tile.limits.toml"
design = "designs/mau_tile.json"

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/7_eco.odb"
gds = "build/tile/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/mau_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mau_tile_shift.sdc"]

# port budgets from the top's hops to the tile pins

# match pins lie on the die edge behind one port buffer of the top; the
# budgets add that buffer, the window of the tile's clock mean and the
# derates on the top's clock paths to the top's 613 ps, and the minimums
# (-26 ps at the match inputs, -30 ps below) cover a tile clocked late
# against the spine
[[timing.port]]
name = ["mi_*", "mo_*"]
modes = ["func"]
input_ns = [-0.026, 0.670]
output_ns = [-0.032, 0.690]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# a spine flop, up to 40 um of repeated wire and the clock mean offset
[[timing.port]]
name = ["hv_in_*", "hv_out_*"]
modes = ["func"]
input_ns = [-0.030, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the configuration bus crosses up to four tile widths from the bridge
[[timing.port]]
name = ["cfg_wr", "cfg_rd", "cfg_addr*", "cfg_wdata*", "cfg_inject*"]
modes = ["func"]
input_ns = [-0.030, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# read data passes up to seven OR stages along the spine
[[timing.port]]
name = ["cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# error pulses are collected in the spine
[[timing.port]]
name = ["err_single", "err_double"]
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the core reset is registered again in the spine next to the tile
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.030, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports pass from tile to tile through the spine, and time nothing in func
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [-0.030, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the match inputs in scan shift, with their functional minimum
[[timing.port]]
name = ["mi_*"]
modes = ["shift"]
input_ns = [-0.026, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.030, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock and test controls
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops before placement and stitched into eight chains after global placement"

[[allow]]
what = "unread_input"
names = [
  "mi_instr[20]", "mi_instr[21]", "mi_instr[22]", "mi_instr[23]", "mi_instr[44]", "mi_instr[45]",
  "mi_instr[46]", "mi_instr[47]", "mi_instr[68]", "mi_instr[69]", "mi_instr[70]", "mi_instr[71]",
  "mi_instr[92]", "mi_instr[93]", "mi_instr[94]", "mi_instr[95]", "mi_instr[116]", "mi_instr[117]",
  "mi_instr[118]", "mi_instr[119]", "mi_instr[140]", "mi_instr[141]", "mi_instr[142]", "mi_instr[143]",
]
reason = "bits 23:20 of each slot instruction are unused, and no logic reads them"

# the power virus proper: the workload's traffic, without reset and programming
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
