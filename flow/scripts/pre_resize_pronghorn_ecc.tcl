# TEST MODE
# Lifted for this step only, so that repair_design buffers the net. No path is timed here,
# and the next step reads the SDC again.
unset_case_analysis [get_ports test_mode]
