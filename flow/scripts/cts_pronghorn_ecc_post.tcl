source [file join [file dirname [file normalize [info script]]] clock_branches.tcl]

# TIMING SET-UP
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LONG CLOCK WIRES
# A tree net whose loads lie far from its driver comes out of global route several times
# slower than its placement estimate (r15: 17 leaves 90 um from their branch buffer, 112
# to 136 ps late at global route and up to 510 ps of slew at sign-off). Buffering every
# clock wire longer than 60 um keeps each net short enough for the estimate to hold.
repair_clock_nets -max_wire_length 60
refresh

# BALANCE
foreach clock {core_clk ch_clk} {
  survey $clock
  set target($clock) $::register_mean($clock)
  trim_registers $clock $target($clock)
}

survey core_clk
set macro_pins {}
foreach name $::held_clock_pins {
  set pin [get_pins $name]
  set early [expr {[sink_kind $pin] eq "lane" ? $::lane_insertion : $::sram_clock_early}]
  lappend macro_pins [list $pin $early]
  set tap [choose_tap $::taps(core_clk) $pin [expr {$target(core_clk) - $early}] 1e9]
  if {$tap eq ""} { utl::error CTS 903 "No clock net for [get_full_name $pin]." }
  hang_pin $pin $tap
}
refresh
balance_macros $macro_pins $target(core_clk)

# SCAN
source [file join [file dirname [file normalize [info script]]] scan_restitch.tcl]

# REPAIR
source [file join [file dirname [file normalize [info script]]] post_cts.tcl]
