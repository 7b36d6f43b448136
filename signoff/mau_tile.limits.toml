# mau_tile: one match-action stage, hardened once and placed eight times in mau_top

kind = "block"
kit = "asap7"

# planned size 26,000 cells; ceiling at twice that, since synthesis settings alone move the count by half
cells = 52000

[limits]
# 3% at 1.25x power-virus power is 2.4% at the measured power; the tile's share is 0.8%
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 1.06 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: 97.632 x 60.480 um, 52% utilization at floorplan
[[goal]]
figure = "die_area_um2"
max = 5905
