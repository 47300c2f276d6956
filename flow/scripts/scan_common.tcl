namespace eval ::scan {}

# FLIP-FLOP CLASSES
# Synthesis names a register after the wire it drives, so a synchronizer's second stage
# can come out as "q$_DFF_P_". Every flop that shares a hierarchy prefix with a
# first_stage flop is therefore taken as part of that synchronizer.

proc ::scan::is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc ::scan::is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc ::scan::prefix {name} {
  set cut [string last / $name]
  return [string range $name 0 $cut]
}

proc ::scan::synchronizer_prefixes {block} {
  set prefixes [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[::scan::is_flop $inst] && [string match *first_stage* [string range $name [string length [::scan::prefix $name]] end]]} {
      dict set prefixes [::scan::prefix $name] 1
    }
  }
  return $prefixes
}

proc ::scan::is_synchronizer {inst prefixes} {
  return [dict exists $prefixes [::scan::prefix [$inst getName]]]
}

# NET TRACING
# Buffers and inverters pass a signal straight through. They appear once the resizer
# and the clock tree have run, so every trace walks across them.

proc ::scan::is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc ::scan::is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc ::scan::signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} { lappend found $iterm }
  }
  return $found
}

proc ::scan::output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

# Port name, or "" when the net is driven by logic other than repeaters and clock gates.
proc ::scan::root_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[::scan::is_repeater $driver]} {
      set net [[lindex [::scan::signal_iterms $driver INPUT] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc ::scan::clock_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "" }
  return [::scan::root_port [$iterm getNet]]
}

proc ::scan::port_bterm {block base index count} {
  set name [expr {$count == 1 && [$block findBTerm $base] ne "NULL" ? $base : "$base\[$index\]"}]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  return $bterm
}

# CLEAN-UP
# A net with no load left, driven by a tie or a buffer, goes with its driver, and so on
# up the buffer's input.
proc ::scan::drop_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1} { return }
    set driver [lindex $drivers 0]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} { return }
    set input [lindex [::scan::signal_iterms $driver INPUT] 0]
    set next [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
