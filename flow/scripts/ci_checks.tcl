namespace eval ::ci {}
set failures 0

proc ::ci::fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

# EMPTY MATCHES
# Each pattern that the SDC gives to a get_ command must match something on its own.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci::$command
  proc ::$command {args} [format {
    set found [::ci::%1$s {*}$args]
    if {"-quiet" in $args} { return $found }
    if {"-of_objects" in $args} {
      if {![llength $found]} { ::ci::fail "SDC: %1$s $args matches nothing" }
      return $found
    }
    set options [lrange $args 0 end-1]
    foreach pattern [lindex $args end] {
      if {![llength [::ci::%1$s -quiet {*}$options $pattern]]} {
        ::ci::fail "SDC: %1$s $pattern matches nothing"
      }
    }
    return $found
  } $command]
}

# DESIGN AND CONSTRAINTS
suppress_message STA 1111
suppress_message STA 1212
foreach library $::env(CI_LIBS) {
  read_liberty $library
}
read_db $::env(CI_DB)
puts "mode $::env(SDC_MODE): reading $::env(CI_SDC)"
read_sdc $::env(CI_SDC)

# UNCONSTRAINED ENDPOINTS
# In shift mode test_mode holds every clock gate's SE at 1, and OpenSTA then passes no clock
# edge through the ICG Liberty arcs, so the gated registers would read as unclocked. That
# mode is left to the constrained check of the early sign-off run. check_setup returns 1
# when it finds nothing.
if {$::env(SDC_MODE) eq "shift"} {
  puts "shift mode: endpoints not checked here"
} elseif {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  ::ci::fail "check_setup found unconstrained endpoints, unclocked registers or loops (listed above)"
}

# MACROS
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    ::ci::fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    ::ci::fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    ::ci::fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    ::ci::fail "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      ::ci::fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
    }
  }
}
if {$unconnected} {
  ::ci::fail "$unconnected supply pins are unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![llength [$net getBTerms]]} { ::ci::fail "supply net [$net getName] has no block pin" }
  if {![llength [$net getSWires]]} { ::ci::fail "supply net [$net getName] has no grid" }
}

if {$failures} {
  puts "ci checks ($::env(SDC_MODE)): FAIL ($failures problems)"
  exit 1
}
puts "ci checks ($::env(SDC_MODE)): PASS"
exit 0
