# SETTINGS
set sram_window {60 90}                  ;# ps early against the core registers
set expected_srams [expr {[info exists ::env(CLOCK_SRAMS)] ? $::env(CLOCK_SRAMS) : 18}]
set port_patterns [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : {host_* ch0_* ch1_*}}]

proc fail {text} {
  global sram_window
  puts "error: $text"
  puts "CHECK clock_report FAIL error [join $sram_window ..]"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  foreach path $::env($name) {
    if {![file readable $path]} { fail "$name names $path, which cannot be read" }
  }
  return $::env($name)
}

# Midway between early and late arrival of the rising edge, as sign-off takes it.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { return "" }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $low $mean $high]
}

proc print_summary {label values} {
  lassign [summary $values] count low mean high
  puts [format "  %-22s %6d  %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high [expr {$high - $low}]]
}

if {[catch {
  # DESIGN
  # A routed design is read from its Verilog netlist in OpenSTA (CLOCK_NETLIST), since
  # OpenROAD's database does not match sign-off's SPEF names that hold a bracket and a
  # slash (1,029 drivers of r13 were left unannotated). A database (CLOCK_DB) serves the
  # placement estimate after the tree.
  set libraries [required CLOCK_LIBS]
  set sdc [required CLOCK_SDC]
  set top [expr {[info exists ::env(CLOCK_TOP)] ? $::env(CLOCK_TOP) : "pronghorn_ecc"}]
  set block_masters [expr {[info exists ::env(CLOCK_BLOCKS)] ? $::env(CLOCK_BLOCKS) : "row_lane"}]
  if {[info exists ::env(CLOCK_NETLIST)] && $::env(CLOCK_NETLIST) ne ""} {
    set design [required CLOCK_NETLIST]
    set reader netlist
  } else {
    set design [required CLOCK_DB]
    set reader database
  }
  if {[catch {
    foreach library $libraries { read_liberty $library }
    if {$reader eq "netlist"} {
      read_verilog $design
      link_design $top
    } else {
      read_db $design
    }
    set ::clock_tree_built 1
    read_sdc $sdc
  } error]} {
    fail "cannot read the design: $error"
  }

  # PARASITICS
  # A routed design needs its SPEF, and any warning while reading it is a failure, because
  # the parasitics then do not fit the netlist. Without a SPEF the wires are estimated from
  # placement.
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    set spef [required CLOCK_SPEF]
    sta::redirect_string_begin
    set failed [catch {read_spef $spef} error]
    set messages [sta::redirect_string_end]
    if {$failed} { fail "cannot read the SPEF: $error" }
    set warnings [regexp -all -inline -line {^(?:Warning|\[WARNING).*$} $messages]
    if {[llength $warnings]} {
      fail "$spef does not fit the design ([llength $warnings] warnings, first: [lindex $warnings 0])"
    }
    set parasitics "SPEF $spef"
  } else {
    if {$reader eq "netlist"} { fail "a netlist needs CLOCK_SPEF" }
    if {[catch {source [required CLOCK_RC]; estimate_parasitics -placement} error]} { fail "cannot estimate parasitics: $error" }
    set parasitics "placement estimate"
  }
  set_propagated_clock [all_clocks]

  # SINKS
  # Clock gates are not sinks. SRAMs (Liberty memories) and hardened blocks (the masters
  # in CLOCK_BLOCKS) are listed apart from the registers.
  proc macro_kind {cell} {
    global block_masters
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_memory]} { return sram }
    if {[get_name $master] in $block_masters} { return block }
    return ""
  }

  set register_clock [dict create]   ;# clock -> {pin arrival}
  set register_pin [dict create]     ;# instance -> clock pin
  set sram_pins {}
  set block_pins {}
  foreach pin [all_registers -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set time [arrival $pin]
    if {$time eq ""} { fail "no clock arrives at [get_full_name $pin]" }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { fail "[get_full_name $pin] is clocked by [llength $clocks] clocks" }
    set clock [get_name $clocks]
    set kind [macro_kind [get_cells -of_objects $pin]]
    if {$kind ne ""} {
      if {$kind eq "sram"} {
        lappend sram_pins [list [get_full_name $pin] $clock $time]
      } else {
        lappend block_pins [list [get_full_name $pin] $clock $time]
      }
      continue
    }
    dict lappend register_clock $clock $time
    dict set register_pin $instance [list $clock $time]
  }
  if {![dict size $register_clock]} { fail "no register clock pin found" }

  # PORT REGISTERS
  proc register_of {pin} {
    return [get_full_name [get_cells -of_objects $pin]]
  }

  set port_registers [dict create]
  set inputs {}
  set outputs {}
  foreach pattern $port_patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
  }
  if {![llength $inputs] && ![llength $outputs]} { fail "no port matches $port_patterns" }
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      dict set port_registers [register_of [get_property $path endpoint]] 1
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      dict set port_registers [register_of [get_property $path startpoint]] 1
    }
  }
  set port_clock [dict create]
  foreach instance [dict keys $port_registers] {
    if {[dict exists $register_pin $instance]} {
      lassign [dict get $register_pin $instance] clock time
      dict lappend port_clock $clock $time
    }
  }

  # REPORT
  puts "design $design ($reader), parasitics from $parasitics"
  puts [format "  %-22s %6s  %8s %8s %8s %8s" "insertion delay (ps)" count min mean max skew]
  set means [dict create]
  dict for {clock times} $register_clock {
    lassign [summary $times] count low mean high
    dict set means $clock $mean
    if {$high <= 0.0} { fail "clock $clock has no insertion delay: no tree was built" }
    puts "$clock, period [get_property [get_clocks $clock] period] ps"
    print_summary "all registers" $times
    if {[dict exists $port_clock $clock]} {
      set times [dict get $port_clock $clock]
      print_summary "port registers" $times
      set spread 0.0
      foreach time $times { set spread [expr {max($spread, abs($time - $mean))}] }
      puts [format "  port registers lie within %.1f ps of the mean of all registers" $spread]
    }
  }

  foreach entry $block_pins {
    lassign $entry pin clock time
    puts [format "block clock pin %s: %.1f ps, %.1f ps after the %s register mean" $pin $time [expr {$time - [dict get $means $clock]}] $clock]
  }

  # SRAM CLOCK OFFSET
  lassign $sram_window earliest latest
  set misses 0
  set offsets {}
  foreach entry [lsort -index 0 $sram_pins] {
    lassign $entry pin clock time
    if {![dict exists $means $clock]} { fail "SRAM clock $clock reaches no register" }
    set offset [expr {[dict get $means $clock] - $time}]
    lappend offsets $offset
    set within [expr {$offset >= $earliest && $offset <= $latest}]
    if {!$within} { incr misses }
    puts [format "SRAM clock pin %-40s %7.1f ps, %5.1f ps early%s" $pin $time $offset [expr {$within ? "" : ", outside the window"}]]
  }
  if {[llength $sram_pins] != $expected_srams} {
    fail "found [llength $sram_pins] SRAM clock pins, expected $expected_srams"
  }

  if {[llength $offsets]} {
    set figure [format "%.1f..%.1f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  } else {
    set figure none
  }
  puts "CHECK clock_report [expr {$misses ? "FAIL" : "PASS"}] $figure $earliest..$latest"
  set status [expr {$misses ? 1 : 0}]
} error]} {
  fail $error
}
exit $status
