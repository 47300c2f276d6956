source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(PRONGHORN_SDC)
set_propagated_clock [all_clocks]
# ORFS's stages each bar the don't-use cells themselves. Without the bar, r17's repair took
# the weak HB1xp67 as its smallest buffer, which also shortened its default wire length
# limit, and split a 30.7 fF reader net with it (191.9 ps, setup -95 ps at sign-off).
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set output $::env(RESULTS_DIR)/5_4_eco.odb

# EXTRACTION
# Each corner reads the SPEF by name, because a single read_spef fills only the first.
# The placement estimate comes first: the SPEF then replaces it on every extracted net, and
# the resizer estimates only the nets that it creates or changes. Without an estimate it
# warned EST-0027 and timed new nets with no wire at all (r17). On r17's routed database
# this order read the same figures as the SPEF alone (setup 11.9 ps, hold -12.4 ps, 3 slew
# misses), and the same four long-wire repairs chose BUFx12f and BUFx16f where they had
# chosen HB1xp67 or, with the bar alone, BUFx2.
set spef $::env(RESULTS_DIR)/5_4_eco_input.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
estimate_parasitics -placement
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
# repair_design judges a net's wire from its Steiner tree at the estimated layer RC, so a
# net that the router laid on the resistive lower layers can miss the slew limit once
# extracted and still look sound to it. In r17, test_mode's 73 um net from a BUFx16f read
# 352 ps at two loads after repair_design. Each net still over the limit gets a repeater
# half-way between its driver and the centre of its loads, which quarters the wire's delay.
set ::repeater_cell BUFx6f_ASAP7_75t_R
set ::repeater_count 0
proc slew_violator_nets {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    # The report prints hierarchical names without the escapes that the netlist keeps.
    set escaped [string map {[ \\[ ] \\]} $name]
    set pins [get_pins -quiet $name]
    if {$pins eq ""} { set pins [get_pins -quiet $escaped] }
    if {$pins eq ""} { set pins [get_ports -quiet $name] }
    if {$pins eq ""} { utl::error FLW 926 "ECO: no pin or port $name in the slew report." }
    set net [get_nets -of_objects $pins]
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
  }
  if {[llength $nets] == 0 && ([sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0)} {
    utl::error FLW 927 "ECO: the slew report listed no pin, but violations are counted."
  }
  return $nets
}
proc repeat_slow_wires {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= 3} {incr round} {
    set nets [slew_violator_nets]
    if {[llength $nets] == 0} return
    foreach sta_net $nets {
      set name [get_full_name $sta_net]
      set net [sta::sta_to_db_net $sta_net]
      if {$net eq "NULL"} { utl::error FLW 928 "ECO: net $name is not in the database." }
      set driver {}
      set loads {}
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set xy [list [$box xCenter] [$box yCenter]]
        if {[$iterm isOutputSignal]} { set driver $xy } else { lappend loads $xy }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set xy [list [$box xCenter] [$box yCenter]]
        if {[$bterm getIoType] eq "INPUT"} { set driver $xy } else { lappend loads $xy }
      }
      if {$driver eq "" || [llength $loads] == 0} {
        utl::warn FLW 929 "ECO: net $name has no driver or no load; no repeater."
        continue
      }
      set cx 0.0; set cy 0.0
      foreach xy $loads { set cx [expr {$cx + [lindex $xy 0]}]; set cy [expr {$cy + [lindex $xy 1]}] }
      set cx [expr {$cx / [llength $loads]}]
      set cy [expr {$cy / [llength $loads]}]
      set x [expr {([lindex $driver 0] + $cx) / 2.0 / $dbu}]
      set y [expr {([lindex $driver 1] + $cy) / 2.0 / $dbu}]
      # Without -buffer_name the command crashed in its name maker (signal 11).
      incr ::repeater_count
      while {[$block findInst eco_repeater_$::repeater_count] ne "NULL"
             || [$block findNet eco_repeater_net_$::repeater_count] ne "NULL"} {
        incr ::repeater_count
      }
      insert_buffer -net $sta_net -buffer_cell $::repeater_cell -location [list $x $y] \
        -buffer_name eco_repeater_$::repeater_count -net_name eco_repeater_net_$::repeater_count
      utl::info FLW 930 [format "ECO: repeater on %s at (%.1f, %.1f) um, round %d." $name $x $y $round]
    }
  }
  if {[llength [slew_violator_nets]] > 0} {
    utl::warn FLW 931 "ECO: slew or capacitance misses remain after three rounds of repeaters."
  }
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
repeat_slow_wires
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
