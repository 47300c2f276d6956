proc fail {text} {
  puts "error: $text"
  puts "CHECK flat_timing FAIL error 0"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  return $path
}

# Parasitics that do not fit the netlist come back as warnings, which are taken as a failure.
proc read_parasitics {path args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $path} error]
  set messages [sta::redirect_string_end]
  if {$failed} { fail "read_spef $path: $error" }
  set warnings [regexp -all -inline -line {^Warning.*$} $messages]
  if {[llength $warnings]} {
    fail "$path does not fit the netlist ([llength $warnings] warnings, first: [lindex $warnings 0])"
  }
}

# SETTINGS
set top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "pronghorn_ecc"}]
set modes [expr {[info exists ::env(FLAT_MODES)] ? $::env(FLAT_MODES) : "func shift"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "unnamed"}]
set netlist [readable [required FLAT_NETLIST]]
set spef [readable [required FLAT_SPEF]]
set sdc_files [required FLAT_SDC]
set blocks [required FLAT_BLOCKS]          ;# module netlist spef, for each hardened block
if {[llength $blocks] % 3} { fail "FLAT_BLOCKS needs a module, a netlist and a SPEF for each block" }
foreach {module block_netlist block_spef} $blocks {
  readable $block_netlist
  readable $block_spef
}
foreach path $sdc_files { readable $path }
set libraries [required FLAT_LIBS]
foreach path $libraries { readable $path }

foreach library $libraries {
  if {[catch {read_liberty $library} error]} { fail "read_liberty $library: $error" }
}

# MODES
# Each mode relinks the design, because the SDC of one mode cannot be removed before the
# next is read.
set worst ""
set results {}
foreach mode $modes {
  if {[catch {
    read_verilog $netlist
    foreach {module block_netlist block_spef} $blocks { read_verilog $block_netlist }
    link_design $top
  } error]} {
    fail "cannot link $top: $error"
  }

  read_parasitics $spef
  foreach {module block_netlist block_spef} $blocks {
    set instances [get_cells -quiet -hierarchical -filter "ref_name == $module" *]
    if {![llength $instances]} { fail "$top holds no instance of $module" }
    foreach instance $instances {
      read_parasitics $block_spef -path [get_full_name $instance]
    }
    if {$mode eq [lindex $modes 0]} {
      puts "$module: [llength $instances] instances, parasitics from $block_spef"
    }
  }

  set ::env(SDC_MODE) $mode
  set ::clock_tree_built 1
  foreach path $sdc_files {
    if {[catch {read_sdc $path} error]} { fail "read_sdc $path in mode $mode: $error" }
  }
  set_propagated_clock [all_clocks]

  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {abs($setup) > 1e15 || abs($hold) > 1e15} { fail "mode $mode has no timed path" }
  lappend results [list $mode $setup $hold]
  foreach value [list $setup $hold] {
    if {$worst eq "" || $value < $worst} { set worst $value }
  }

  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
      puts [format "%s %s %s worst %s %.1f ps at %s" $corner $mode $kind $kind [get_property $path slack] \
              [get_full_name [get_property $path endpoint]]]
    }
  }
}

# RESULT
puts [format "%-8s %-8s %10s %10s" corner mode "setup ps" "hold ps"]
foreach entry $results {
  lassign $entry mode setup hold
  puts [format "%-8s %-8s %10.1f %10.1f" $corner $mode $setup $hold]
}
puts [format "CHECK flat_timing %s %.1f 0" [expr {$worst < 0 ? "FAIL" : "PASS"}] $worst]
exit [expr {$worst < 0 ? 1 : 0}]
