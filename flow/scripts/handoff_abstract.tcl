# LIBRARIES
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}

# ROUTED TOP
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The views mode is the implementation mode with the inputs timed from a plain transition.
# A driving cell would be folded into every arc of the model.
set ::env(SDC_MODE) views
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
# A set_load made after read_spef is timed wrongly until the SPEF is read again.
read_spef $::env(HANDOFF_SPEF)
# write_timing_model counts the clock source latency into every arc.
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name pronghorn_ecc_$::env(HANDOFF_CORNER) -cell_name pronghorn_ecc $::env(HANDOFF_LIBERTY)
if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
