source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(PRONGHORN_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set output $::env(RESULTS_DIR)/5_4_eco.odb

# EXTRACTION
# Each corner reads the SPEF by name, because a single read_spef fills only the first.
set spef $::env(RESULTS_DIR)/5_4_eco_input.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }

# VIOLATIONS
# Hold is judged and repaired to 12 ps. Sign-off's extraction read the top's hold about
# 2 ps worse than this one (r13: +1.03 ps after a target of 3 ps). The flat check reads the
# host inputs' hold 6.7 ps worse again at FF (r13: -3.24 against +3.41 ps at
# u_host_ingest/beat_data[36]), because their budgets count from the mean clock arrival,
# which in the flat design takes in the lanes' registers and lies 6.65 ps earlier. A
# database with nothing to mend passes through unchanged.
set hold_margin 12                           ;# ps
set slew_margin 10                           ;# % of the limit
proc eco_violations {hold_margin} {
  set hold [worst_slack -min]
  set setup [worst_slack -max]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 921 [format "ECO: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations." \
    $setup $hold $slews $caps]
  return [expr {$hold < $hold_margin || $slews > 0 || $caps > 0}]
}
# extract_parasitics drops the router's patches from the wires, so the routed database is
# copied rather than written again.
if {![eco_violations $hold_margin]} {
  utl::info FLW 922 "ECO: nothing to mend, the routed database stands."
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $output
  exit
}

# EDITS
# Only new and resized cells may move, so that the other guides stay valid.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
# repair_design leaves a constant net alone, so test_mode is freed while it runs.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin

set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
utl::info FLW 923 "ECO: [llength $changed] new or resized cells."

# ROUTING
# The installed router routes every net that has a guide and reads wires without guides as
# obstacles, which left 375 violations and no end in a trial on r11. So every wire is
# destroyed, and the router works from the kept guides at the fixed placement, with fresh
# guides for the nets on changed cells.
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
utl::info FLW 924 "ECO: $rerouted nets routed again from their guides."

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} { utl::error FLW 925 "ECO: nets are left unrouted." }

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
# The database is written before the extraction, which would drop the router's patches.
write_db $output
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_output.spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_output.spef }
eco_violations $hold_margin
