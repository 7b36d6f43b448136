# mau_tile after the power-grid hot-spot repair (eco/tile.mk): the closed
# tile with M5 strap pairs added in its hot windows, rerouted and extracted
# again; every table but [files], [frozen] and the goals is that of
# signoff/mau_tile.toml, and [power] names the virus run
include = "signoff/mau_tile.limits.toml"
design = "designs/mau_tile.json"

[files]
synth = "build/tile/1_synth.v"
odb = "build/eco/tile/8_ir.odb"
gds = "build/eco/tile/8_ir.gds"

# the power virus: half of the header bits flip in every cycle, read over
# its traffic without reset and programming, as in signoff/mau_tile.toml
[power]
workload = "+test=virus +seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# metal and routing only, besides what a timing ECO adds or resizes
[frozen]
start = "build/tile/7_eco.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the repair adds M5 strap pairs and their vias in the hot windows of the drop maps and reroutes the nets that they touch"

[[mode]]
name = "func"
sdc = ["constraints/mau_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mau_tile_shift.sdc"]

# port budgets from the top's hops to the tile pins

# as in the closed tile's configuration: the match pins lie on the die edge
# behind one port buffer of the top; the budgets add that buffer, the window
# of the tile's clock mean and the derates on the top's clock paths to the
# top's 613 ps, and the minimums (-26 ps at the match inputs, -30 ps below)
# cover a tile clocked late against the spine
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

# the repair's plan: no cell is added or moved for the grid; the flow's
# timing ECO may add delay cells and resize a few, which then move
[[goal]]
figure = "ir_drop_pct"
max = 0.8

# the aim after repair: 0.281% measured on the virus run (signoff --only
# power,ir), with 0.02% for a later rerun
[[goal]]
figure = "ir_drop_pct"
max = 0.30

[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_moved"
max = 20
