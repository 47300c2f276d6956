# CORNERS
# The port budgets take the register nearest the mean clock arrival at every corner read here,
# so the written constraints hold for all three.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set list [open [file join $::env(HANDOFF_WORK) libs_$corner.txt]]
  foreach library [read $list] {
    read_liberty -corner $corner $library
  }
  close $list
}

# ROUTED TOP
read_verilog $::env(HANDOFF_NETLIST)
link_design pronghorn_ecc
foreach corner $corners {
  read_spef -corner $corner [file join $::env(HANDOFF_OUT) pronghorn_ecc_$corner.spef]
}

# CONSTRAINTS OF THE MODE
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp [file join $::env(HANDOFF_OUT) pronghorn_ecc_$::env(SDC_MODE).sdc]
