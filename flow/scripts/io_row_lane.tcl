set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]

# BANK SIDE
# Sides are those of the copy in the cluster's north-west, whose SRAM row is to the north
# and whose cluster centre is to the south-east. The other copies are mirrored at the top.
set_io_pin_constraint -region top:* -pin_names [get_ports {word_* start_*}]

# CLUSTER CENTRE
set_io_pin_constraint -region bottom:[expr {0.45 * $width}]-$width \
  -pin_names [get_ports {done_* tau_* lane_ready}]

# CLOCK, RESET AND TEST
set_io_pin_constraint -region bottom:0-[expr {0.45 * $width}] \
  -pin_names [get_ports {core_clk rst_n test_mode scan_*}]
