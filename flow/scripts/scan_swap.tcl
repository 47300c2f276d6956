source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# SWAP
# DFFHQNx1 to x3 have SDFHx1 to x3 with the same D, CLK and QN. scan_replace fails
# on this kit, so each flop is rebuilt under its own name with the scan master. A
# rebuilt flop drops out of any SDC exception that named it, so the SDC that the flow
# reads names no flop outside the synchronizers.
set synchronizers [::scan::synchronizer_prefixes $block]
set swapped 0
set kept 0
set without_twin {}

foreach inst [$block getInsts] {
  if {![::scan::is_flop $inst] || [::scan::is_scan_flop $inst]} continue
  if {[::scan::is_synchronizer $inst $synchronizers]} {
    incr kept
    continue
  }

  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
    lappend without_twin "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster "SDFH${size}_ASAP7_75t_$flavour"]
  if {$twin eq "NULL"} {
    error "scan_swap: SDFH${size}_ASAP7_75t_$flavour is not loaded"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [::scan::signal_iterms $inst INPUT] {
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  foreach iterm [::scan::signal_iterms $inst OUTPUT] {
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops swapped to SDFH, $kept synchronizer flops kept plain"
if {[llength $without_twin]} {
  puts "scan_swap: [llength $without_twin] flops have no scan twin:"
  foreach entry [lrange $without_twin 0 19] { puts "  $entry" }
}
