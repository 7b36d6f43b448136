source constraints/mau_tile_func.sdc

# an error pulse left without its budget
unset_output_delay -clock clk [get_ports err_single]
