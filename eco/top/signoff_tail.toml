# grid repair on the closed top: an M7 strap of each rail beside the midpoint
# of every tile's supply pins (u_stage0 and u_stage1 take VDD alone), with
# vias down to the pins and up to M8, over the tile alone
[frozen]
start = "build/top/7_eco.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]

# the level's share; the worst drop stays at the spine's clock buffer
# clkbuf_1_1_1_clk_regs, 1.123% at the power virus's traffic window
[[goal]]
figure = "ir_drop_pct"
max = 1.6

# The straps add wires and vias alone, and timing held without a repair.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
