source constraints/mau_tile_func.sdc

# a port of the top, which the tile does not have
set_input_delay -clock clk 400 [get_ports cfg_write]
