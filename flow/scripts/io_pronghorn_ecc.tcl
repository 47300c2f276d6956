# WEST EDGE
set_io_pin_constraint -region left:* -pin_names [get_ports {host_* core_clk core_rst_n}]

# EAST EDGE
set_io_pin_constraint -region right:* -pin_names [get_ports {ch0_* ch1_* ch_clk ch_rst_n}]

# SOUTH EDGE
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_* test_mode}]
