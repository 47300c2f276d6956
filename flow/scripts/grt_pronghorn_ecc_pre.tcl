source [file join [file dirname [file normalize [info script]]] pre_global_route.tcl]
source [file join [file dirname [file normalize [info script]]] clock_branches.tcl]

# CLOCK BALANCE ON THE ROUTED ESTIMATE
# The top is routed globally once, and the clock groups and the macro clock pins are set
# again in one pass from the global-route estimate (see clock_branches.tcl). The flow's
# own global route then routes the whole top afresh, and its repair sees the new tree.
set ::balance_stage global_route
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# A group later than the mean by more than late_bound raises the target, so that every
# register lies within sign-off's port skew of the mean (47 ps): after the long clock wires
# were buffered, 10 leaves still lay 48 to 55 ps late at global route on r16's placement,
# one of them a host input's register.
set late_bound 40.0                          ;# ps
foreach clock {core_clk ch_clk} {
  set latest -1e9
  foreach group [survey $clock] {
    set latest [expr {max($latest, [mean_arrival [lindex $group 2]])}]
  }
  set target($clock) [expr {max($::register_mean($clock), $latest - $late_bound)}]
  lassign [rebalance_registers $clock $target($clock)] added removed hung
  utl::info CTS 906 [format "%s at global route, mean %.1f ps, target %.1f ps: %d delay buffers added, %d removed, %d gates hung again." \
    $clock $::register_mean($clock) $target($clock) $added $removed $hung]
}

# MACRO CLOCK PINS
# SRAMs early by the planned offset and lanes early by their insertion, against the
# target that the groups were set to.
survey core_clk
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  switch [sink_kind $pin] {
    sram { lappend macro_pins [list $pin $::sram_clock_early] }
    lane { lappend macro_pins [list $pin $::lane_insertion] }
  }
}
balance_macros $macro_pins $target(core_clk) 1
remove_idle_buffers
detailed_placement
# The database edits leave the estimate of the edited nets stale, and repair then stops on
# it (EST-0104), so every net is estimated again before the flow routes.
estimate_parasitics -placement

# SDC WITH THE NEW TREE
# Reading the SDC again moves the port budgets to the new mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PRONGHORN_SDC)
set_propagated_clock [all_clocks]
