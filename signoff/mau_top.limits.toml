# mau_top: one ingress pipeline of eight mau_tile stages, header retiming, configuration port and error collection

kind = "block"
kit = "asap7"

# planned size of the top's own logic 16,000 cells; ceiling at twice that
cells = 32000

[limits]
# 3% at 1.25x power-virus power is 2.4% at the measured power; the top's share, bumps to tile pins, is 1.6%
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.06 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# configuration clock, 125 MHz, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# match interface, 65% of the period to the cluster's lookup and wiring
[[timing.port]]
name = ["mi_*", "mo_*"]
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# header vector
[[timing.port]]
name = ["hv_in_*", "hv_out_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# configuration port, against cfg_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one header vector per cycle, 1.06 G vectors/s
[[goal]]
figure = "bench_throughput_gvps"
min = 1.06

# header in to header out over the eight stages
[[goal]]
figure = "bench_latency_cycles"
max = 50

# outline at RTL freeze: 438.048 x 159.300 um, two rows of four tiles and the spine
[[goal]]
figure = "die_area_um2"
max = 69782
