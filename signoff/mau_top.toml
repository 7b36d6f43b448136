include = "signoff/mau_top.limits.toml"
design = "designs/mau_top.json"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mau_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mau_top_shift.sdc"]

# the tile's views from its routed database after the ECO stage; before it is routed,
# -D tile_views=build/top/tile_views names those of its placed database
[vars]
tile_views = "build/tile/eco_views"

[[macro]]
name = "mau_tile"
lef = "$tile_views/mau_tile.lef"
gds = "build/tile/7_eco.gds"
lib = { slow = "$tile_views/mau_tile_ss.lib", typical = "$tile_views/mau_tile_tt.lib", fast = "$tile_views/mau_tile_ff.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and reaches only the two-flop synchronizer u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "the configuration reset pin is asynchronous and reaches only the two-flop synchronizer u_host_reset_sync"

# configuration handshake, cfg_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["request$*"]
modes = ["func"]
reason = "the host side's request, synchronized into clk by u_cfg_bridge.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["request_write$*", "request_addr*", "request_wdata*"]
modes = ["func"]
reason = "address, data and direction are held in cfg_clk registers from before the request rises until the acknowledge is seen"

# configuration handshake, clk to cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["core_ack$*"]
modes = ["func"]
reason = "the core side's acknowledge, synchronized into cfg_clk by u_cfg_port.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["core_rdata*"]
modes = ["func"]
reason = "read data is held in clk registers while the acknowledge is high, and captured on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset$*"]
modes = ["func"]
reason = "the core reset indication, stretched to 32 clk cycles and synchronized into cfg_clk by u_cfg_port.u_core_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["error_raw$*"]
modes = ["func"]
reason = "the double error flag, a level, synchronized into cfg_clk by u_cfg_port.u_error_sync"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops and stitched into eight chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the lockup latch between the cfg_clk and clk parts of a scan chain"

# supply bumps
# Each VDD and VSS bump of the 50 um arrays feeds the M9 straps under its 16 um pad, at six points. The pdn
# stage writes these points for the current die to build/top/reports/2_2_power_sources.toml.
[power]
sources.VDD = [
  ["M9", 14.024, 12.150], ["M9", 14.024, 17.150], ["M9", 14.024, 22.150], ["M9", 24.024, 12.150], ["M9", 24.024, 17.150], ["M9", 24.024, 22.150],
  ["M9", 64.024, 12.150], ["M9", 64.024, 17.150], ["M9", 64.024, 22.150], ["M9", 74.024, 12.150], ["M9", 74.024, 17.150], ["M9", 74.024, 22.150],
  ["M9", 114.024, 12.150], ["M9", 114.024, 17.150], ["M9", 114.024, 22.150], ["M9", 124.024, 12.150], ["M9", 124.024, 17.150], ["M9", 124.024, 22.150],
  ["M9", 164.024, 12.150], ["M9", 164.024, 17.150], ["M9", 164.024, 22.150], ["M9", 174.024, 12.150], ["M9", 174.024, 17.150], ["M9", 174.024, 22.150],
  ["M9", 214.024, 12.150], ["M9", 214.024, 17.150], ["M9", 214.024, 22.150], ["M9", 224.024, 12.150], ["M9", 224.024, 17.150], ["M9", 224.024, 22.150],
  ["M9", 264.024, 12.150], ["M9", 264.024, 17.150], ["M9", 264.024, 22.150], ["M9", 274.024, 12.150], ["M9", 274.024, 17.150], ["M9", 274.024, 22.150],
  ["M9", 314.024, 12.150], ["M9", 314.024, 17.150], ["M9", 314.024, 22.150], ["M9", 324.024, 12.150], ["M9", 324.024, 17.150], ["M9", 324.024, 22.150],
  ["M9", 364.024, 12.150], ["M9", 364.024, 17.150], ["M9", 364.024, 22.150], ["M9", 374.024, 12.150], ["M9", 374.024, 17.150], ["M9", 374.024, 22.150],
  ["M9", 414.024, 12.150], ["M9", 414.024, 17.150], ["M9", 414.024, 22.150], ["M9", 424.024, 12.150], ["M9", 424.024, 17.150], ["M9", 424.024, 22.150],
  ["M9", 14.024, 62.150], ["M9", 14.024, 67.150], ["M9", 14.024, 72.150], ["M9", 24.024, 62.150], ["M9", 24.024, 67.150], ["M9", 24.024, 72.150],
  ["M9", 64.024, 62.150], ["M9", 64.024, 67.150], ["M9", 64.024, 72.150], ["M9", 74.024, 62.150], ["M9", 74.024, 67.150], ["M9", 74.024, 72.150],
  ["M9", 114.024, 62.150], ["M9", 114.024, 67.150], ["M9", 114.024, 72.150], ["M9", 124.024, 62.150], ["M9", 124.024, 67.150], ["M9", 124.024, 72.150],
  ["M9", 164.024, 62.150], ["M9", 164.024, 67.150], ["M9", 164.024, 72.150], ["M9", 174.024, 62.150], ["M9", 174.024, 67.150], ["M9", 174.024, 72.150],
  ["M9", 214.024, 62.150], ["M9", 214.024, 67.150], ["M9", 214.024, 72.150], ["M9", 224.024, 62.150], ["M9", 224.024, 67.150], ["M9", 224.024, 72.150],
  ["M9", 264.024, 62.150], ["M9", 264.024, 67.150], ["M9", 264.024, 72.150], ["M9", 274.024, 62.150], ["M9", 274.024, 67.150], ["M9", 274.024, 72.150],
  ["M9", 314.024, 62.150], ["M9", 314.024, 67.150], ["M9", 314.024, 72.150], ["M9", 324.024, 62.150], ["M9", 324.024, 67.150], ["M9", 324.024, 72.150],
  ["M9", 364.024, 62.150], ["M9", 364.024, 67.150], ["M9", 364.024, 72.150], ["M9", 374.024, 62.150], ["M9", 374.024, 67.150], ["M9", 374.024, 72.150],
  ["M9", 414.024, 62.150], ["M9", 414.024, 67.150], ["M9", 414.024, 72.150], ["M9", 424.024, 62.150], ["M9", 424.024, 67.150], ["M9", 424.024, 72.150],
  ["M9", 14.024, 112.150], ["M9", 14.024, 117.150], ["M9", 14.024, 122.150], ["M9", 24.024, 112.150], ["M9", 24.024, 117.150], ["M9", 24.024, 122.150],
  ["M9", 64.024, 112.150], ["M9", 64.024, 117.150], ["M9", 64.024, 122.150], ["M9", 74.024, 112.150], ["M9", 74.024, 117.150], ["M9", 74.024, 122.150],
  ["M9", 114.024, 112.150], ["M9", 114.024, 117.150], ["M9", 114.024, 122.150], ["M9", 124.024, 112.150], ["M9", 124.024, 117.150], ["M9", 124.024, 122.150],
  ["M9", 164.024, 112.150], ["M9", 164.024, 117.150], ["M9", 164.024, 122.150], ["M9", 174.024, 112.150], ["M9", 174.024, 117.150], ["M9", 174.024, 122.150],
  ["M9", 214.024, 112.150], ["M9", 214.024, 117.150], ["M9", 214.024, 122.150], ["M9", 224.024, 112.150], ["M9", 224.024, 117.150], ["M9", 224.024, 122.150],
  ["M9", 264.024, 112.150], ["M9", 264.024, 117.150], ["M9", 264.024, 122.150], ["M9", 274.024, 112.150], ["M9", 274.024, 117.150], ["M9", 274.024, 122.150],
  ["M9", 314.024, 112.150], ["M9", 314.024, 117.150], ["M9", 314.024, 122.150], ["M9", 324.024, 112.150], ["M9", 324.024, 117.150], ["M9", 324.024, 122.150],
  ["M9", 364.024, 112.150], ["M9", 364.024, 117.150], ["M9", 364.024, 122.150], ["M9", 374.024, 112.150], ["M9", 374.024, 117.150], ["M9", 374.024, 122.150],
  ["M9", 414.024, 112.150], ["M9", 414.024, 117.150], ["M9", 414.024, 122.150], ["M9", 424.024, 112.150], ["M9", 424.024, 117.150], ["M9", 424.024, 122.150],
]
sources.VSS = [
  ["M9", 39.024, 37.150], ["M9", 39.024, 42.150], ["M9", 39.024, 47.150], ["M9", 49.024, 37.150], ["M9", 49.024, 42.150], ["M9", 49.024, 47.150],
  ["M9", 89.024, 37.150], ["M9", 89.024, 42.150], ["M9", 89.024, 47.150], ["M9", 99.024, 37.150], ["M9", 99.024, 42.150], ["M9", 99.024, 47.150],
  ["M9", 139.024, 37.150], ["M9", 139.024, 42.150], ["M9", 139.024, 47.150], ["M9", 149.024, 37.150], ["M9", 149.024, 42.150], ["M9", 149.024, 47.150],
  ["M9", 189.024, 37.150], ["M9", 189.024, 42.150], ["M9", 189.024, 47.150], ["M9", 199.024, 37.150], ["M9", 199.024, 42.150], ["M9", 199.024, 47.150],
  ["M9", 239.024, 37.150], ["M9", 239.024, 42.150], ["M9", 239.024, 47.150], ["M9", 249.024, 37.150], ["M9", 249.024, 42.150], ["M9", 249.024, 47.150],
  ["M9", 289.024, 37.150], ["M9", 289.024, 42.150], ["M9", 289.024, 47.150], ["M9", 299.024, 37.150], ["M9", 299.024, 42.150], ["M9", 299.024, 47.150],
  ["M9", 339.024, 37.150], ["M9", 339.024, 42.150], ["M9", 339.024, 47.150], ["M9", 349.024, 37.150], ["M9", 349.024, 42.150], ["M9", 349.024, 47.150],
  ["M9", 389.024, 37.150], ["M9", 389.024, 42.150], ["M9", 389.024, 47.150], ["M9", 399.024, 37.150], ["M9", 399.024, 42.150], ["M9", 399.024, 47.150],
  ["M9", 39.024, 87.150], ["M9", 39.024, 92.150], ["M9", 39.024, 97.150], ["M9", 49.024, 87.150], ["M9", 49.024, 92.150], ["M9", 49.024, 97.150],
  ["M9", 89.024, 87.150], ["M9", 89.024, 92.150], ["M9", 89.024, 97.150], ["M9", 99.024, 87.150], ["M9", 99.024, 92.150], ["M9", 99.024, 97.150],
  ["M9", 139.024, 87.150], ["M9", 139.024, 92.150], ["M9", 139.024, 97.150], ["M9", 149.024, 87.150], ["M9", 149.024, 92.150], ["M9", 149.024, 97.150],
  ["M9", 189.024, 87.150], ["M9", 189.024, 92.150], ["M9", 189.024, 97.150], ["M9", 199.024, 87.150], ["M9", 199.024, 92.150], ["M9", 199.024, 97.150],
  ["M9", 239.024, 87.150], ["M9", 239.024, 92.150], ["M9", 239.024, 97.150], ["M9", 249.024, 87.150], ["M9", 249.024, 92.150], ["M9", 249.024, 97.150],
  ["M9", 289.024, 87.150], ["M9", 289.024, 92.150], ["M9", 289.024, 97.150], ["M9", 299.024, 87.150], ["M9", 299.024, 92.150], ["M9", 299.024, 97.150],
  ["M9", 339.024, 87.150], ["M9", 339.024, 92.150], ["M9", 339.024, 97.150], ["M9", 349.024, 87.150], ["M9", 349.024, 92.150], ["M9", 349.024, 97.150],
  ["M9", 389.024, 87.150], ["M9", 389.024, 92.150], ["M9", 389.024, 97.150], ["M9", 399.024, 87.150], ["M9", 399.024, 92.150], ["M9", 399.024, 97.150],
  ["M9", 39.024, 137.150], ["M9", 39.024, 142.150], ["M9", 39.024, 147.150], ["M9", 49.024, 137.150], ["M9", 49.024, 142.150], ["M9", 49.024, 147.150],
  ["M9", 89.024, 137.150], ["M9", 89.024, 142.150], ["M9", 89.024, 147.150], ["M9", 99.024, 137.150], ["M9", 99.024, 142.150], ["M9", 99.024, 147.150],
  ["M9", 139.024, 137.150], ["M9", 139.024, 142.150], ["M9", 139.024, 147.150], ["M9", 149.024, 137.150], ["M9", 149.024, 142.150], ["M9", 149.024, 147.150],
  ["M9", 189.024, 137.150], ["M9", 189.024, 142.150], ["M9", 189.024, 147.150], ["M9", 199.024, 137.150], ["M9", 199.024, 142.150], ["M9", 199.024, 147.150],
  ["M9", 239.024, 137.150], ["M9", 239.024, 142.150], ["M9", 239.024, 147.150], ["M9", 249.024, 137.150], ["M9", 249.024, 142.150], ["M9", 249.024, 147.150],
  ["M9", 289.024, 137.150], ["M9", 289.024, 142.150], ["M9", 289.024, 147.150], ["M9", 299.024, 137.150], ["M9", 299.024, 142.150], ["M9", 299.024, 147.150],
  ["M9", 339.024, 137.150], ["M9", 339.024, 142.150], ["M9", 339.024, 147.150], ["M9", 349.024, 137.150], ["M9", 349.024, 142.150], ["M9", 349.024, 147.150],
  ["M9", 389.024, 137.150], ["M9", 389.024, 142.150], ["M9", 389.024, 147.150], ["M9", 399.024, 137.150], ["M9", 399.024, 142.150], ["M9", 399.024, 147.150],
]
