source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

# SLACK BY CORNER
# The timer answers in seconds.
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  puts [format "corner %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $setup $hold]
}
report_tns
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 1

# VT MIX
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
puts [format "Vt mix over %d cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
  [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
  [expr {100.0 * [dict get $counts SL] / $total}]]
