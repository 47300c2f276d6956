# SDC WITH THE TREE
# Reading the SDC again after the tree moves the port budgets to the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PRONGHORN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
