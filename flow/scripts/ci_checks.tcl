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
} else {
  if {![check_setup -verbose -no_clock -loops -generated_clocks]} {
    ::ci::fail "check_setup found unclocked registers, loops or generated clock faults (listed above)"
  }

  # check_setup also lists endpoints that only an unclocked set_max_delay path reaches (the
  # reset inputs, and scan_en in the implementation mode). Those count as constrained, as in
  # sign-off, and every other one fails.
  with_output_to_variable report { set ::endpoints_clean [check_setup -verbose -unconstrained_endpoints] }
  set listed 0
  set expected 0
  set path_delay_only 0
  foreach line [split $report "\n"] {
    if {$line eq ""} continue
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> expected]} continue
    if {![regexp {^  (\S+)$} $line -> name] || ![llength [set pin [get_pins -quiet $name]]]} {
      ::ci::fail "check_setup line not understood: $line"
      continue
    }
    incr listed
    set ends [find_timing_paths -to $pin -path_delay max]
    if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
      incr path_delay_only
      if {$path_delay_only <= 5} { puts "  $name: timed by set_max_delay alone" }
    } else {
      ::ci::fail "unconstrained endpoint $name"
    }
  }
  puts "endpoints timed by set_max_delay alone: $path_delay_only"
  if {$listed != $expected || ($listed == 0) != $::endpoints_clean} {
    ::ci::fail "check_setup listed $listed of $expected unconstrained endpoints"
  }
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

# MACRO SUPPLY PINS ON THE GRID
# Every supply pin shape of an SRAM or a lane must overlap its own net's grid, a strap or
# a via on the pin's layer. Standard cells are not legalized yet, so only their nets count.
proc ::ci::overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set pin_layers {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    foreach shape [$iterm getGeometries] {
      dict set pin_layers [[lindex $shape 0] getName] 1
    }
  }
}

set grid_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {[dict exists $pin_layers $layer]} {
          dict lappend grid_shapes "$name $layer" [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[dict exists $pin_layers $layer]} {
          dict lappend grid_shapes "$name $layer" \
            [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
}

set off_grid 0
set pin_shapes 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      set rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      incr pin_shapes
      set key "[$net getName] [$layer getName]"
      set reached 0
      if {[dict exists $grid_shapes $key]} {
        foreach box [dict get $grid_shapes $key] {
          if {[::ci::overlaps $box $rect]} { set reached 1; break }
        }
      }
      if {!$reached} {
        incr off_grid
        if {$off_grid <= 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] shape at ([lrange $rect 0 1]) on [$layer getName] does not touch the [$net getName] grid"
        }
      }
    }
  }
}
puts "macro supply pins: $pin_shapes shapes checked"
if {$off_grid} {
  ::ci::fail "$off_grid macro supply pin shapes are off the grid"
}

if {$failures} {
  puts "ci checks ($::env(SDC_MODE)): FAIL ($failures problems)"
  exit 1
}
puts "ci checks ($::env(SDC_MODE)): PASS"
exit 0
